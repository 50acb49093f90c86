ECOs
====

Release 1.0 of ``qpa_array`` is routed and signed off, and release 1.1
changes it by an ECO on that routed database rather than by a new
implementation. The sources in the checkout stay those of release 1.0, so
that ``make`` still rebuilds the 1.0 databases of both levels. Each change
of an ECO is a patch in this folder. Release 1.2 is a new base rather than
an ECO, and its patches, which apply after these, are in ``lp/``.

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - Patch
     - Release
     - Change
   * - ``1.1-id-revision-rtl.patch``
     - 1.1
     - ``ID`` bits 15:8 read the revision, 0x01 (``ID`` reads 0x5150_010E)
   * - ``1.1-id-revision-bench.patch``
     - 1.1
     - The model's ``ID``, its test and the bench cases that read ``ID``,
       and the case folder of the testbench copy

How make builds an ECO
----------------------

``make eco`` runs these steps, each redone only when its inputs change:

#. Copy ``rtl/``, ``tb/``, ``model/``, ``tests/cases/`` and
   ``tests/model/`` to ``build/qpa_array_eco/src/`` and apply every patch
   here, in name order. ``tb/make_cases.py --check`` then confirms that the
   patched cases are those of the patched model.
#. Synthesize the patched ``qpa_array`` into
   ``build/qpa_array_eco/1_synth.v``, with the settings of the 1.0 synthesis.
#. Compare that netlist with the routed 1.0 netlist
   (``flow/eco_patch.py``). Both are simulated with the same random values
   on every register, port and macro output. The endpoints (register
   inputs, macro inputs and output ports) whose values differ are the
   change. The cone of each is rebuilt from the patched netlist, gate by
   gate, down to nets of the routed design that already carry the same
   values, so only the gates that the change needs are added. Gates of the
   old cones that nothing reads any more are removed. The result is an
   edit script of plain netlist commands
   (``build/qpa_array_eco/eco_edits.tcl``) and a count of the change
   (``eco_summary.json``).
#. Run ``flow/eco.tcl`` on ``build/qpa_array/6_final.odb``. It applies the
   edits, locks every cell of the start, places the new cells at the middle
   of the pins they join and legalizes them, and routes again only the nets
   whose pins changed. Every other routed net is held as a special net
   while they are routed, because the router otherwise moves neighbours to
   clear its own violations, and the stage stops if any other wire
   changed. The result is timed on extracted wires. Where setup or hold
   misses, a repair round pads or resizes only the failing paths, places
   only those cells and routes only their nets in the same way. A broken
   slew or load limit stops the stage. The rows are then filled and
   ``build/qpa_array_eco/6_final.{odb,def,v,spef}`` written.
#. Merge the GDS as for any level.

``make eco-equivalence`` proves the edited netlist equal to the patched
RTL. ``signoff/qpa_array_eco.toml`` signs off the result against the same
locked limits as the array, with a ``[frozen]`` table that starts from the
1.0 database and goals on the size of the change.

Adding a change
---------------

Write the change in a copy of the sources, and save it as a patch here
whose name sorts after the others (``1.2-NAME.patch``, applied with
``patch -p1`` from the copy's root). Set ``ECO_RELEASE`` in
``flow/eco.mk``, which names the new cells and nets. The ECO again starts
from the 1.0 database, with every patch applied. Count the change with
``make build/qpa_array_eco/eco_edits.tcl`` before any layout run, and set
the goals and the ``except`` list of ``signoff/qpa_array_eco.toml`` from
``eco_summary.json``.

The comparison handles changes of combinational logic in front of existing
registers, macro inputs and output ports. It stops with a message when the
patched netlist has a register, port or macro that the routed one lacks,
and when an output port changes. Such a change needs new cells of its own
kind and is not made here. Clock and scan pins of registers are not
compared, so a change of clocking would not be found.

Release 1.4
-----------

Release 1.4 changes the routed array of release 1.3 in metal and vias
alone, from the spare cells that release 1.3 placed. Its patches stand in
``eco/1.4/`` rather than here, because the 1.1 ECO applies every patch of
this folder to the 1.0 sources. ``make eco-14-sources`` applies the patches
of ``eco/1.1-*``, ``lp/``, ``prod/`` and ``eco/1.4/``, in that order, to a
copy in ``build/qpa_14/src/``.

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - Patch
     - Release
     - Change
   * - ``1.4/1.4-error-response-rtl.patch``
     - 1.4
     - SLVERR on ``s_axil_bresp`` and ``s_axil_rresp`` for an address that
       selects no register, each response code loaded only in the cycle
       that makes its response and 0 whenever none waits, and ``ID``
       revision 3 (0x5150_030E)
   * - ``1.4/1.4-error-response-bench.patch``
     - 1.4
     - The model's ``ID`` (revision 3) and its OKAY or SLVERR for each
       address, its tests, the bench cases that read ``ID``, the
       testbench's check of every response against the register table, the
       case folder ``responses`` (run after ``counters`` with ``+then``),
       and the case folder of the testbench copy

``make eco-14-plan`` synthesizes the patched array and writes the patch
plan (``build/qpa_array_14/eco_plan.json``: the spares taken, the nets
whose pins change, the chains that grow) before any layout. ``make eco-14``
then makes the change on ``build/qpa_array_13/6_final.odb`` and writes
``build/qpa_array_14/6_final.{odb,def,v,spef,gds}``, with the masks that
changed in ``reports/masks.txt``. ``make eco-14-equivalence`` proves the
result equal to the patched RTL, with each taken spare flop named after
the register that the plan's ``new_registers`` gives it, so that the
proof can pair them. ``make eco-14-equivalence-faults`` runs the same
proof on copies of the layout with the two new registers' data inputs
crossed and with one taken flop's clock left on its old leaf, and fails
unless both copies differ. Both targets build the layout first, unless you
give ``E14_PROOF_AFTER=``. The steps are described under
`Metal-only fix of release 1.4` in ``doc/floorplan.rst``, and
``signoff/qpa_array_14.toml`` signs the result off with a ``[frozen]``
table that starts from the 1.3 array.
