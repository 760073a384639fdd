Integration notes
=================

Gaibandha-CAL is delivered as the hard macro ``gaibandha_cal`` with three
receive channels (``NUM_CHANNELS = 3``). These notes cover what the chip
level has to provide around it. Ports and registers are described in the
interface description, and the data path in the specification.

Views
-----

``make views`` builds the hand-off views from the routed database into
``build/gaibandha_cal/views/``:

================  ======================================================
View              Content
================  ======================================================
GDS               the merged layout, standard cells and SRAMs included
LEF               the abstract, with pins and obstructions on Metal1 to
                  TopMetal2
Liberty           timing models at the slow (1.08 V, 125 C) and fast
                  (1.32 V, -40 C) corners, each written in a session of its
                  own
Netlist           the final Verilog netlist with scan chains
SPEF              parasitics at both corners
SDC               one file per mode, ``func`` and ``shift``
================  ======================================================

The Liberty views are written from constraints without the driving cell
of the ports, so the chip level's own drivers are not counted twice.

Clocks
------

``core_clk`` runs at 160 MHz and ``axil_clk`` at 80 MHz. ``axil_clk`` must
be ``core_clk`` divided by 2 in the clock generator, with rising edges
aligned, because the paths between the two domains are timed as
synchronous and carry no synchronizers. Both clock pins are at the
bottom-left corner of the macro, where the clock generator is expected. In
scan shift both clocks run at 25 MHz. The macro's clock insertion delay is
given by the clock report of the flow and is part of the Liberty views.

Resets
------

``core_rst_n`` and ``axil_rst_n`` are asynchronous and active low. Each
passes a two-flop synchronizer inside the macro, for assertion and release,
so the chip level needs no reset synchronizer of its own. Both clocks must
run while a reset is low. The minimum lengths are 4 ``core_clk`` cycles
(25 ns) for ``core_rst_n`` and 4 ``axil_clk`` cycles (50 ns) for
``axil_rst_n``. Either reset may be used alone: the configuration survives
a core reset, and the core keeps running through a reset of the register
interface.

Port timing
-----------

The budgets below are taken by the macro from the mean clock arrival at its
registers, so the chip level has the rest of the cycle.

==================  ==========  ====================================
Interface           Budget      Clock
==================  ==========  ====================================
``mod_sel``         2.5 ns      ``core_clk``, input
``pn_out``          2.5 ns      ``core_clk``, output
``m_axis_*``        2.2 ns      ``core_clk``
``s_axil_*``        5.6 ns      ``axil_clk``
==================  ==========  ====================================

Note that ``s_axil_awready`` and ``s_axil_wready`` follow
``s_axil_awvalid`` and ``s_axil_wvalid`` in the same cycle, so the
register master must not wait for ready before raising valid, as AXI4-Lite
requires anyway.

Test
----

``scan_mode`` and ``scan_en`` must be held low in use. In test, ``scan_mode``
high bypasses the reset synchronizers, and ``scan_en`` high shifts the
chains from ``scan_in`` to ``scan_out``. Each chain lies within one clock
domain. The SRAMs' built-in self-test port is tied off.

Power
-----

The supply pins ``VDD`` and ``VSS`` are straps on TopMetal2, and the chip
level connects to them from above. Signals use Metal1 to Metal5 only, so
the chip level may route over the macro on TopMetal1 and TopMetal2 only
where the macro's own straps leave room.
