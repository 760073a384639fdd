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
Liberty           timing models of the functional mode at the slow
                  (1.08 V, 125 C) and fast (1.32 V, -40 C) corners
Netlist           the final Verilog netlist with scan chains
SPEF              parasitics at the slow and fast corners
SDC               one self-contained file per mode, ``func`` and
                  ``shift``
================  ======================================================

The kit's extraction rules are nominal only. We extract the routed design
once with them and scale every capacitance of that SPEF by 1.12 for the
slow corner (max RC) and by 0.88 for the fast corner (min RC). Resistance
is left at nominal. The Liberty models are timed on these two SPEFs, so
they rest on the same scaling.

Each Liberty model is written in a session of its own, so no other
corner's delays reach it, from the functional constraints without the
driving cell of the ports, so the chip level's own drivers are not counted
twice. Setup and hold arcs already contain the 5 % on-chip variation of
the macro's internal paths. Clock-to-output arcs do not, so the chip level
must derate the macro's delay arcs by its own 5 % to reproduce flat timing.
The reset pins have setup arcs only, because the functional mode takes
their hold check off. There is no model of the shift mode, so shift timing
at the chip level needs the netlist, SPEF and shift SDC.

The SDC of each mode is the mode's own constraints, read on the routed
database with the parasitics of both corners loaded and written out again.
Every clock, uncertainty, case analysis, port delay, exception and derate
then stands as a plain command with its figure, and the file sources
nothing. A port budget counts from the mean clock arrival at the registers,
so it is written as an input or output delay with ``-reference_pin`` on the
clock pin of one register, the one nearest the mean arrival at both
corners. The driving cell is written without its library, so the file
reads at either corner alone.

Note that the sign-off timing reads the mode's own constraints at one
corner at a time, where a different register can come out nearest the
mean. Read at one corner alone, the functional view gave port slacks from
62 ps lower to 16 ps higher than the mode's own constraints at the slow
corner, and from 32 ps lower to 7 ps higher at the fast corner. The
differences are on outputs, where the clock path shared with the reference
register sets the clock reconvergence credit. The inputs agree within 1 ps.

The LEF obstructs the whole core on TopMetal2 with one rectangle, so a
chip-level router will not route over the macro on that layer.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make check_views`` runs the three checks below on the views, and ``make
check_views_bad`` runs each of them on a faulty copy, where it must fail.
A check that cannot run, for a missing file, an unreadable line or a
crash, fails as well.

==================  ====================================================
Target              Check
==================  ====================================================
``check_view_sdc``  Each mode's view and the mode's own constraints are
                    read on the netlist and SPEF views with both corners
                    loaded. The view may hold constraint commands only,
                    with no variable, script or library name, and must
                    set every kind of constraint that the mode's own file
                    sets. Both must read back to the same constraints,
                    line by line, and give the same worst setup and hold
                    slack of each clock and from or to each port at both
                    corners, within 1 ps.
``check_liberty``   Each corner's Liberty model, timed as a cell in a
                    wrapper, against flat timing of the netlist view with
                    that corner's SPEF, one corner and one side a
                    session. The figures are the setup and hold time of
                    every input for each capturing clock and the longest
                    and shortest clock-to-output delay of every output for
                    each launching clock. Both sides must have the same
                    figures, each within 10 ps.
``check_lef_pins``  Every port of the netlist is a pin of the LEF. Clocks,
                    ``mod_sel`` and ``pn_out`` lie on the bottom edge and
                    ``m_axis_*`` on the top edge on Metal2, and
                    ``s_axil_*``, scan and the resets on the left edge on
                    Metal3. The first 150 um of the bottom and left edges
                    from the clock corner carry the clocks only, each
                    channel's ``mod_sel`` and ``pn_out`` pins lie under its
                    own column, and ``VDD`` and ``VSS`` are on TopMetal2.
                    Positions may be off by one routing track (0.48 um).
==================  ====================================================

The Liberty check times both sides under the same conditions: a 0.1 ns
transition at every input, the clocks included, 20 fF on every output, and
both clocks at one period. The functional mode's case analysis, its 5 %
derates and its false hold path from the reset pins hold on both sides.
Each corner gives 776 figures. The worst differences (Liberty less flat)
of the run of ``make check_views`` on the views of the signed-off build
(the layout of the run record "Sign-off after the register names were
fixed") are:

==================  ===========  ===========
Ports               Slow         Fast
==================  ===========  ===========
``mod_sel``         -0.1 ps      -0.1 ps
``pn_out``          +0.2 ps      +0.3 ps
``m_axis_*``        -2.5 ps      +0.4 ps
``s_axil_*``        -13.2 ps     -12.8 ps
scan                -2.5 ps      +0.4 ps
resets              -0.3 ps      -0.2 ps
==================  ===========  ===========

The Liberty check fails at both corners, on 13 figures at the slow corner
and 11 at the fast one, and is a listed miss. Every one is the setup time
of an ``s_axil_wdata`` bit, and the model gives it 11 to 13 ps shorter
than flat timing, so it is optimistic there. Two more bits of the same kind
come to -9.7 and -9.9 ps at the fast corner, just inside the tolerance.
Apart from these setup times, every figure is within 3.8 ps (the outputs
``s_axil_awready`` and ``s_axil_rdata[3]`` at the slow corner). The SDC
check passes in both modes with no difference, and the pin check passes.

These 13 bits (``s_axil_wdata`` 0 to 2, 4 to 10 and 16 to 18) are the only
inputs whose pin drives a long wire to its first buffer, with 0.17 to
0.23 pF on the pin in the slow model, where every other input has 0.024 pF
or less. On ``s_axil_wdata[0]`` the wire runs 1.24 mm to a buffer 705 um in
from the left edge. Their worst setup paths end at the enables of clock
gates in the register block, but the clock gates play no part in the error.
We stepped the input transition through the model's index values in flat
timing of the netlist and SPEF views of the same build, under the check's
conditions, and compared each figure with the model's tables. At a zero input transition
the setup tables of the 13 bits match flat timing within 0.2 ps at both
corners, capture clock, clock reconvergence credit (0 ps on these paths)
and the clock gate's setup arc included. On ``s_axil_wdata[0]`` at the
slow corner they also match it within 0.01 ps over six clock transitions
up to 0.3294 ns. The hold tables follow flat timing as well (within 0.3 ps
in the check, and exactly on ``s_axil_wdata[0]`` at transitions of 0,
0.0966 and 0.174 ns).

What the model misses is the growth of the pin's wire delay with the
input transition. On ``s_axil_wdata[0]`` at the slow corner that wire takes
53.9 ps for a step, 66.6 ps at a 0.0966 ns transition and 73.5 ps at
0.174 ns, and flat timing counts the increase. The setup tables fall short
by exactly that increase (12.7 and 19.6 ps), so the writer evidently keeps
the wire delay of a step at every transition index, on the setup side only.
The shortfall grows with the transition until the wire delay levels off.
The worst shortfall over the 13 bits (clock transition zero) is:

====================  ===========  ===========
Input transition      Slow         Fast
====================  ===========  ===========
0.0186 ns             -1.0 ps      -1.2 ps
0.0376 ns             -3.6 ps      -4.4 ps
0.0966 ns             -12.7 ps     -12.4 ps
0.174 ns              -19.6 ps     -16.9 ps
0.3294 ns             -23.2 ps     -18.6 ps
0.6408 to 1.263 ns    -23.9 ps     -18.9 ps
====================  ===========  ===========

The last index (about 2.4 ns) was not compared. The tables do not change
with what the writing session is given. Written under the check's own
conditions in place of the model constraints, or with a 0.174 ns
transition set on every input, the slow model had the same setup and hold
tables for these bits to the last digit, so the views flow has nothing to
correct. The chip level must add 24 ps at the slow corner and 19 ps at the
fast corner to the setup time that the model gives for these 13 pins, for
example by taking that much off its own budget to them, or time them with
the netlist and SPEF views. A placement that keeps their first buffers
beside the pins, as on every other input, should remove the error. It has
not been tried.

The faulty copies are these, and each check failed on its own with the
expected message:

======================  ================================================
Target                  Faulty input
======================  ================================================
``check_view_sdc_bad``  the functional view without the case analysis
                        of ``scan_en``, and the functional constraints
                        themselves, which source a helper script
``check_liberty_bad``   the slow model with the setup arc of
                        ``mod_sel[0]`` 50 ps later (found as +50.0 ps)
``check_lef_pins_bad``  the LEF with ``pn_out[0]`` moved to the left edge
======================  ================================================

The checks leave out the clock pins' own arcs (insertion delay, pulse
width and period), pin capacitances, other transitions and loads than the
one above, the LEF's obstructions and the GDS.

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
