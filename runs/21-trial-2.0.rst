Trial of release 2.0
====================

The trial synthesized and placed both 2.0 levels at 769 ps, with the scan
flops, clock gates, spare cells, 5% derates and 25 ps of uncertainty of the
1.3 flow, to find which units need RTL work before any layout is judged.
The constraints are ``constraints/qpa_tile_20.sdc`` and
``constraints/qpa_array_20.sdc``, the levels read the settings of their 1.3
levels, and synthesis maps to LVT and RVT with SLVT priced by its leakage
(``tools/speed.mk``). Slack is at SS with the placement's wire estimate and
ideal clocks, as reported by ``flow/unit_paths.tcl`` on each level's
``3_4_detail_place.odb``.

Both levels came within 5% of the period at their first placement, so no
unit needed a change of structure. Two RTL changes were still made: the
stream output rework that the plan asks for, and one that the tile's first
back end showed to be needed.

SLVT at synthesis
-----------------

Synthesis gets SLVT where its leakage price lets it. The plan allows the
share that the placed level leaves under 25% after repair, port buffers and
the tree, about 15%. Every flop stays LVT.

.. list-table:: Tile synthesis and placement by SLVT price (commits 2ffb2ce and 4bd7d75)
   :header-rows: 1

   * - SLVT price
     - Synthesized cells
     - Area (um2)
     - SLVT at synthesis
     - Slack at synthesis (10% derate)
     - Placed WNS
     - Placed SLVT
     - Placed utilization
   * - 0.04
     - 18,476
     - 2,739.5
     - 7.6%
     - +35.6 ps
     - +0.5 ps
     - 8.0%
     - 68.4% (fails the 68% band)
   * - 0.02 (taken)
     - 18,364
     - 2,718.8
     - 13.0%
     - +25.9 ps
     - +6.7 ps
     - 7.0%
     - 68.0%
   * - 0.01 (synthesis only)
     - 18,158
     - 2,701.8
     - 14.0%
     - +3.0 ps
     - —
     - —
     - —

The price of 0.02 was taken because it keeps the placed tile inside its
band. Placement repair changes many of the synthesized SLVT cells
back to LVT and RVT where it resizes them, so the placed shares stay under
the 15% that synthesis was allowed.

Worst path of each unit
-----------------------

Both levels as they were routed for the release candidate (commit 1a3058b,
SLVT price 0.02, with both RTL changes below). The tile was placed at
67.8% with 19,577 cells (LVT 28.5%, SLVT 8.4%), and the top region at
61.2% with 12,047 cells (LVT 8.8%, SLVT 4.3%).

.. list-table:: Tile, placed
   :header-rows: 1

   * - Unit
     - Slack (ps)
     - Path
   * - Add stage 0, register file read
     - +58.3
     - ``u_broadcast.out_word[2]`` to ``u_add.s0_a[127]``
   * - Add stage 1, alignment
     - +29.6
     - ``u_add.s0_a[11]`` to ``u_add.s1_tag[4]``
   * - Add stage 2
     - +108.5
     - ``u_add.s1_shift[2][5]`` to ``u_add.s2_addend[61]``
   * - Add stage 3, sum
     - +20.3
     - ``u_add.s2_addend[3]`` to ``u_add.s3_sum[111]``
   * - Add stage 4, leading zero count
     - +103.0
     - ``u_add.s3_invert`` to ``u_add.s4_count[0][2]``
   * - Add stage 5, normalize and round
     - +26.7
     - ``u_add.s4_big_exp[0]`` to ``u_add.s5_exp_next[13]``
   * - Add write
     - +31.2
     - ``u_add.s5_frac[1]`` to ``u_add.wr_data[111]``
   * - Multiplier accumulate
     - +10.6
     - ``u_multiplier.x_significand[13]`` to ``u_multiplier.acc_sum[24]``
   * - Multiplier operands
     - +87.1
     - ``u_broadcast.out_word[3]`` to ``u_multiplier.y_significand[112]``
   * - Multiplier sum and round
     - +25.2
     - ``u_multiplier.acc_carry[72]`` to ``u_multiplier.sum_product[113]``
   * - Register file write
     - +182.1
     - ``u_multiplier.wr_en`` to ``u_regfile.g_entry[5].value[122]``
   * - Seed
     - +77.6
     - ``u_broadcast.out_word[18]`` to ``u_seed.s0_frac_low_nonzero[4]``
   * - Broadcast feedthrough in
     - +84.8
     - ``bc_in_word[27]`` to ``u_broadcast.out_element_here``
   * - Broadcast feedthrough out
     - +61.9
     - ``u_broadcast.out_word[4]`` to ``bc_out_word[4]``
   * - Result chain in
     - +135.8
     - ``rc_in_data[21]`` to ``u_result.out_data[21]``
   * - Result chain out
     - +94.9
     - ``u_result.out_data[116]`` to ``rc_out_data[116]``

.. list-table:: Top, placed, with the tiles by their slow views
   :header-rows: 1

   * - Unit
     - Slack (ps)
     - Path
   * - SRAM read (estimate, typical-only SRAM view)
     - +429.3
     - ``u_collector.result_sram[0]`` ``rd_out[11]`` to ``u_collector.read_data[11]``
   * - Stream output, ``send_entry`` to ``m_axis_tdata``
     - +68.1
     - ``u_stream_out.send_entry_copy[16]`` to ``m_axis_tdata[188]``
   * - Stream output, other ports
     - +110.8
     - ``u_stream_out.send_entry[0]`` to ``m_axis_tlast``
   * - ``m_axis_tready`` to ``beats_reserved``
     - +121.8
     - ``m_axis_tready`` to ``u_stream_out.beats_reserved[1]``
   * - Stream input
     - +74.5
     - ``s_axis_tvalid`` to ``u_stream_in.fresh[1]``
   * - AXI4-Lite inputs
     - +469.8
     - ``s_axil_bready`` to ``u_control_regs.write_error``
   * - AXI4-Lite outputs
     - +613.8
     - ``u_control_regs.s_axil_rdata[5]`` to ``s_axil_rdata[5]``
   * - ``cfg_clk`` divider
     - +318.7
     - ``cfg_phase`` to ``u_clock_reset.cfg_divided``
   * - Sequencer
     - +68.9
     - ``u_sequencer.u_words_issued.count[0]`` to ``count[30]``
   * - Collector
     - +116.1
     - ``u_collector.fill_written[3]`` to ``u_collector.room_ok``
   * - Bundle to the tiles
     - +104.1
     - ``u_north_bundle.out_data[68]`` to the first north tile's ``bc_in_data[68]``
   * - Results from the tiles
     - +243.7
     - the first south tile's ``rc_out_data[113]`` to ``u_collector.receive_south_data[113]``

The multiplier's accumulate loop, which the plan expected to miss by about
50 ps with the cells of 1.3, meets at +10.6 ps placed with SLVT on its
cone, and closes after routing (below). It keeps its structure and its
latency, and no register went into it. The port paths of the top are
judged with propagated clocks in the release record, since here they count
from ideal clocks.

Element match of a move
-----------------------

With the SLVT price of 0.02 and the 1.3 RTL, the tile's repair after the
tree and after global routing stopped 5 ps short of its 5 ps margin on one
end, the enable of the add pipeline's rank 0 clock gate, and the raise
then left the routed tile at +3.9 ps against the +5 ps goal. The path
starts at the ``tile_id`` ports, which the tile's budget gives 60% of the
period outside like every edge input, and the gate's clock comes 116 ps
before the registers' mean:

::

    tile_id[2] (in)                 input external delay 461.4, arrival 644.0
    tile_id_2__port_buffer1470/Y    BUFx2_ASAP7_75t_SL                 665.2
    _19538_/Y                       XNOR2x1_ASAP7_75t_SL               685.1
    ...
    u_add.g_rank_gate[0].u_gate.u_icg/ENA                              752.4
    clock network delay at the gate 65.2, library setup time 54.8
    slack (routed, slow corner alone)                                  +2.1

Pricing area lower in the repair (10 times the period in place of 3) moved
the end by 0.2 ps and was dropped. The fix is in
``speed/2.0-element-match-rtl.patch``: the broadcast register compares the
incoming word's element number with ``tile_id`` and registers the match
beside the word, under the same gated clock, so the decode reads a
register. The tile number is a constant of the array, so the function is
unchanged, as the port comparison of every bench run shows.

.. list-table:: Tile back end before and after (flow's figures, SS)
   :header-rows: 1

   * - Stage
     - Before (4bd7d75)
     - After (1a3058b)
   * - Placement
     - +6.7 ps
     - +10.6 ps
   * - After the tree and repair
     - −4.9 ps
     - +5.0 ps
   * - Global routing, after repair
     - −5.0 ps
     - +14.7 ps
   * - Detailed routing
     - +3.9 ps
     - +19.8 ps
   * - Final, after the threshold raise
     - +3.9 ps, SLVT 4.8%
     - +5.0 ps, SLVT 5.0%
   * - Rank 0 gate enable, routed
     - +2.1 ps
     - +180.1 ps
   * - Paths from ``tile_id``, routed
     - +2.1 ps
     - +99.4 ps, to ``u_broadcast.out_element_here``

Stream output
-------------

``speed/2.0-stream-output-rtl.patch`` drives each 32-bit slice of
``m_axis_tdata`` from one of eight copies of ``send_entry`` and lets
``m_axis_tready`` choose between two next counts of ``beats_reserved``
made from registers. The output stays combinational from the entry
registers. ``make check-stream-output`` proves the new module equal to the
1.4 one from reset and refutes two damaged copies, and ``make
check-cycles`` finds every output port of the array equal to 1.4's in
every cycle of the 12 bench runs but for the ``ID`` value.

.. list-table:: Stream paths of the placed top, ideal clocks
   :header-rows: 1

   * - Path
     - Before (2ffb2ce, SLVT price 0.04)
     - After (1a3058b)
   * - ``send_entry`` to ``m_axis_tdata``
     - +78.7 ps (``m_axis_tdata[239]``)
     - +68.1 ps (``m_axis_tdata[188]``)
   * - ``m_axis_tready`` to ``beats_reserved``
     - +68.6 ps
     - +121.8 ps

The data path reads a little worse placed, because each copy is a small
flop that drives 32 gates, where the single select was buffered by the
repair. The release record gives both paths with propagated clocks and
extracted wires, flat across the array, which is where the plan found them
short.

What was not run
----------------

The trial did not time the placed levels at the fast corner, since hold is
repaired after the tree. The first tile run of the session read only the
1.0 settings of the tile (the layout scripts did not yet know the 2.0
levels' base) and is not counted here.
