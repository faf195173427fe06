Integration notes
=================

The chip places 16 instances of ``menkent_tcr``, one per digital subcarrier, stacked
north to south so that each instance abuts its neighbours on the long edges. Those edges
carry no pins. Samples, clocks, resets, APB and scan enter at the west edge and the
symbols leave at the east edge, so the equalizer abuts on the west and the demapper on
the east.

Hand-off views
--------------

The views below are made from the final database of the flow by ``make views``, which
writes them to the folder ``views`` beside that database. They are rebuilt from the
committed sources, and none is committed. They were last written by ``make signoff`` in
run 8, one corner a session.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - abstract
     - menkent_tcr.lef
     - OpenROAD ``write_abstract_lef``, with the VDD and VSS pins on M9
   * - timing model
     - menkent_tcr_SS.lib, menkent_tcr_TT.lib, menkent_tcr_FF.lib
     - OpenROAD ``write_timing_model``, one corner per session
   * - parasitics
     - menkent_tcr_SS.spef, menkent_tcr_TT.spef, menkent_tcr_FF.spef
     - OpenRCX with the kit's extraction rules, in the session of the same corner
   * - netlist
     - menkent_tcr.v
     - the final netlist, without fillers and tap cells
   * - constraints
     - func.sdc, shift.sdc
     - copies of the block's constraints
   * - layout
     - final.gds, beside the database
     - the flow's stream step (``make gds``)

Each corner's model is written in an OpenROAD session of its own, with only that
corner's Liberty loaded. With several corners loaded, the fast model takes the slow
clock-to-output, which hides hold misses at the chip level. The parasitics are extracted
in the same session and read back before the model is written. The kit has a single
extraction rule set, so the three SPEF files differ only in their date line.

The models are written from func.sdc with two changes. The driving cells of the inputs
are left out, because the model would count the clock port's driver into every arc and
make hold at the chip look better than in the block. The chip's own drivers take their
place. clk_div2 and clk_div4 are removed, because a model has arcs only for clocks that
enter at a port, and clk_core then reaches their registers through the divider gates.
``symbol_valid`` and ``symbol_data`` therefore have their clock-to-output from clk_core.
They change only on the clk_core edges on which clk_div2 rises, so the chip gives them
two clk_core periods (a multicycle of 2 for setup and 1 for hold). The models carry no
derate and no clock uncertainty, and the chip applies its own.

Each arc of a model holds the late delay, which the chip uses for hold as well. Where
hold at the boundary is tight, the chip times the block flat from the netlist and the
parasitics. Only the functional mode has a model, so shift timing at the chip also uses
the netlist, the parasitics and shift.sdc. func.sdc sources the sign-off tool's port
budget procedures, which the chip's timing session must provide.

``make views`` fails when a view is missing or empty, when a model has an output without
an arc (``scan_out`` is tied low and has none), when the parasitics hold no routed net,
or when the abstract has no supply pin on M9. A session stops when a cell of the
netlist has no Liberty view at its corner or the database has no routed wires.

Clocks and timing at the boundary
---------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Budget inside the block
     - What the chip provides
   * - ``sample_valid``, ``sample_data``
     - input delay 375 ps on clk_core
     - the equalizer's output registers abut the west edge
   * - ``symbol_valid``, ``symbol_data``
     - output delay 750 ps on clk_div2
     - the demapper samples on its clk_div2, aligned with ``symbol_phase``
   * - ``symbol_phase``
     - output delay 470 ps on clk_core
     - sampled on clk_core by the chip's divider alignment
   * - ``apb_*``
     - input and output delay 4.5 ns on pclk
     - the control fabric
   * - ``scan_*``
     - input and output delay 4 ns on scan_clk, shift mode only
     - the tester

Port budgets count from the mean arrival of the clock at the block's port registers.
clk_div2 and clk_div4 are made inside the block, so the chip sees them only through
``symbol_phase``. It is high in each clk_core cycle that ends on a clk_div2 rising edge,
and the chip aligns the demapper's clock with it.

``rst_n`` and ``presetn`` are asynchronous and each passes a two-stage synchronizer in
the block. ``rst_n`` must stay low for at least four pclk periods (40 ns) and
``presetn`` for at least one pclk period. Their effects are in the specification.

Power
-----

The block's supply pins are VDD and VSS straps on M9. Signals use M1 to M7, and M8 and
M9 carry power only, so the chip's grid may run over the block on M8 and above. Static
IR drop inside the block is held to the specification's 3% per rail, measured with the
feed points at the block's M9 pins. The chip's own grid drop adds to it, so the chip
budget for the path from the bumps to the block's pins is what remains of the chip's
total allowance.

SRAM models
-----------

The eight macros are ASAP7 fakeram abstracts with a typical timing view only. Timing
figures at the slow and fast corners that pass through them rest on that view with a
10% derate, and are estimates to that extent.
