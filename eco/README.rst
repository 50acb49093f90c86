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
