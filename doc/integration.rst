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
of ``make check_views`` on the views of the build of the run record "Port
buffers kept at their pins" are:

==================  ===========  ===========
Ports               Slow         Fast
==================  ===========  ===========
``mod_sel``         -0.1 ps      -0.1 ps
``pn_out``          +0.2 ps      +0.4 ps
``m_axis_*``        -2.5 ps      +0.4 ps
``s_axil_*``        +4.2 ps      +2.1 ps
scan                -2.4 ps      +0.4 ps
resets              0.0 ps       -0.1 ps
==================  ===========  ===========

The Liberty check passes at both corners. The largest difference is the
longest clock-to-output delay of ``s_axil_awready`` at the slow corner,
where the model is 4.2 ps pessimistic. The SDC check passes in both modes
with no difference, and the pin check passes.

The models agree with flat timing only because every pin sees a short wire
to its first cell. The model writer keeps the delay of that wire for a step
at every input transition, while flat timing lets it grow with the
transition. On the views of the earlier signed-off build (the layout of
the run record "Sign-off after the register names were fixed"), setup
repair had taken out the port buffers of 13 ``s_axil_wdata`` bits, and
their pins drove about 0.2 pF of wire to buffers deep in the core (1.24 mm
on ``s_axil_wdata[0]``). The check failed there on the setup times of
those bits, 13 at the slow corner and 11 at the fast one, with the model up
to 13.2 ps optimistic at the check's 0.1 ns transition and up to 23.9 ps
(slow) and 18.9 ps (fast) at the longest transitions compared. Placement
now keeps every port buffer at its pin through all later stages, and each
stage report gives the longest wire from a port to its first cell
(``port_wire``). On the build above that is 29.6 um after routing.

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
