Integration notes
=================

Gaibandha-CAL is delivered as the hard macro ``gaibandha_cal`` with three
receive channels (``NUM_CHANNELS = 3``), and as the four-channel derivative
``gaibandha_cal_x4`` (see Four-channel derivative at the end). These notes
cover what the chip level has to provide around them. Ports and registers are described in the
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

The kit's extraction rules are nominal only. The SPEF of each corner is
the sign-off command's own extraction of the final layout, made by its
parasitics check: the nominal rules, with the technology LEF's 20 ohm for
each via cut, and every capacitance scaled by 1.12 for the slow corner (max
RC) and by 0.88 for the fast corner (min RC), which the files carry as
their capacitance unit. Resistance is left at nominal. The Liberty models
and the resolved SDC figures are timed on these two SPEFs, so they rest on
the same parasitics as the sign-off of the layout.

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
scan shift both clocks run at 25 MHz (40 ns), again with aligned rising
edges.

The macro's own clock trees are balanced so that the mean register
arrival of ``axil_clk`` meets that of ``core_clk``. The chip level must
deliver both clocks to the pins with the same alignment. The insertion
delays are part of the Liberty views. On the released layout (commit
82043d3, release run ``release1_1``) the clock report of the measured
report gives, with 5 % derates:

========  ==========  ==========  ==========
Clock     Slow        Fast        Skew, slow
========  ==========  ==========  ==========
core_clk  2.297 ns    1.010 ns    0.416 ns
axil_clk  2.211 ns    0.949 ns    0.293 ns
========  ==========  ==========  ==========

Resets
------

``core_rst_n`` and ``axil_rst_n`` are asynchronous and active low. Each
passes a two-flop synchronizer inside the macro, for assertion and release,
so the chip level needs no reset synchronizer of its own. Both clocks must
run while a reset is low. The minimum lengths are 4 ``core_clk`` cycles
(25 ns) for ``core_rst_n`` and 4 ``axil_clk`` cycles (50 ns) for
``axil_rst_n``. Either reset may be used alone: the configuration survives
a core reset, and the core keeps running through a reset of the register
interface. The interface description gives the answer of a register read
that meets a reset.

Port timing
-----------

The budgets below are taken by the macro from the mean clock arrival at its
registers, so the chip level has the rest of the cycle. The self-contained
SDC of each mode gives them as delays against a register clock pin, with
every figure resolved.

==================  ==========  ==========================================
Interface           Budget      Clock
==================  ==========  ==========================================
``mod_sel``         2.5 ns      ``core_clk``, input
``pn_out``          2.5 ns      ``core_clk``, output
``m_axis_*``        2.2 ns      ``core_clk``
``s_axil_*``        5.6 ns      ``axil_clk``
``scan_in``,        10 ns       both clocks, shift mode only (1 ns in the
``scan_out``                    functional mode, where they carry no data)
``scan_en``         10 ns       both clocks, shift mode only (held low in
                                the functional mode)
==================  ==========  ==========================================

Every input and output meets a buffer of its own within 30 um of its pin,
so the views' port figures do not depend on the chip level's input
transition beyond what the Liberty tables give.

Note that ``s_axil_awready`` and ``s_axil_wready`` follow
``s_axil_awvalid`` and ``s_axil_wvalid`` in the same cycle, so the
register master must not wait for ready before raising valid, as AXI4-Lite
requires anyway.

Exceptions of the constraints
-----------------------------

==========================================  ======  ==========================================
Exception                                   Mode    Reason
==========================================  ======  ==========================================
``set_case_analysis 0`` on ``scan_en``      func    scan is off in use, so every flop and
and ``scan_mode``                                   clock gate takes its functional input and
                                                    the resets pass the synchronizers
``set_case_analysis 1`` on ``scan_mode``    shift   the tester holds test mode during a shift,
                                                    so the reset pins drive the resets directly
``set_max_delay 6.25`` from the reset pins  func    the pins are asynchronous and enter only
                                                    through ``reset_sync``, so they get a bound
                                                    of one ``core_clk`` period on wire and
                                                    buffers in place of a clocked budget
``set_false_path -hold`` from the reset     func    the synchronizer settles a change that
pins                                                lands next to a clock edge
``set_max_delay 20.0`` from the reset pins  shift   through the bypass the pins reach every
                                                    clear, so the bound covers the whole reset
                                                    tree and is half the shift period
``set_false_path -hold`` from the reset     shift   the pins do not move during a shift
pins
==========================================  ======  ==========================================

There is no multicycle path and no false path between registers.

Test
----

``scan_mode`` and ``scan_en`` must be held low in use. In test,
``scan_mode`` high bypasses the reset synchronizers, and ``scan_en`` high
shifts the 16 chains from ``scan_in`` to ``scan_out`` (15 chains of
``core_clk`` flops and one of ``axil_clk`` flops, at most 1,000 flops each).
The tester must change ``scan_en`` within 10 ns of a clock edge, which the
shift mode times at every scan-enable pin. Each chain lies within one clock
domain. The SRAMs' built-in self-test port is tied off.

Calibration procedure
---------------------

The estimates reset to zero and adapt only while their adapt bit in
``CONTROL`` is set. Software calibrates each channel by running the loops
one after another, each alone and under its own condition, and then clears
the adapt bits so that the estimates hold. The steps are written to
``STEP`` before an adapt bit is set, because its reset value is not the
calibration setting. ``CONTROL`` resets with every adapt bit clear, so no
loop adapts before software sets its bit, and the held estimates survive a
reset of the register interface alone. After such a reset, software writes
``CONTROL`` and ``STEP`` back, since capture and PN are off until then.

======  ==============  =============================================  ===================  ============
Order   Adapt bit       Condition at the modulator inputs              Step                 Cycles
======  ==============  =============================================  ===================  ============
1       ``adapt_elem``  a tone of about 9 levels with at least 1       ``elem_shift`` 6     4,000,000
                        level rms of broadband noise, PN off
2       ``adapt_lms``   input quiet (at most 0.3 level), PN on         ``lms_shift`` 22     100,000
3       ``adapt_comb``  a tone of about 9 levels, PN off               ``offset_shift`` 7,  400,000
                                                                       ``gain_shift`` 7
======  ==============  =============================================  ===================  ============

The element loop goes first, because its corrections change the samples
that the other two loops see. It must never run on a quiet input, where
the data-weighted averaging of the modulators repeats short select
patterns and the estimates wander. PN stays on after calibration, so the
held taps go on cancelling the leakage. The cycle counts are those of the
specification's Calibration section, where each loop's convergence figures
are given. The element loop of both macros carries the remainder of its
loop error (specification, Element correlator), so its estimates stay
within a quarter of a 1 % error's rms with a perfect DAC.

Power
-----

The supply pins ``VDD`` and ``VSS`` are TopMetal2 straps, 4.0 um wide at a
pitch of 50.4 um, over TopMetal1 straps of 3.2 um and Metal1 rails under
every row. The SRAMs' own supply pins are joined by Metal5 straps. The chip
level connects to the TopMetal2 straps from above. Signals use Metal1 to
Metal5 only. The LEF obstructs TopMetal2 over the whole core and TopMetal1
at each of its straps, so a chip-level router does not cross the macro on
TopMetal2 and may cross it on TopMetal1 only between the straps.

Power and static IR drop are judged at the slow corner by the sign-off
command, with the block fed on its own TopMetal2 pins, so the drop it
reports is the block's own share, to which the chip's grid adds its own.
On the released layout (release run ``release1_1``) that share is
0.10 % (1.10 mV) on ``VDD`` and 0.09 % (0.99 mV) on ``VSS`` at 183 mW,
against the limit of 3 % for the whole path from the chip's supply.

Metal fill
----------

The macro carries no metal fill, so the chip's fill must bring every metal
over it to the kit's density rules. ``make density`` runs the kit's density
rules on a level's final GDS and lists each layer's density against its
window. On release 1.2's GDS (run ``density1_2``, on the build of the
release run ``release1_2``) the front-end layers pass and every metal is
under its minimum:

===========  =======  ===============
Layer        Density  Kit's window
===========  =======  ===============
Activ        36.2 %   35 % to 55 %
GatPoly      19.4 %   at least 15 %
Metal1       31.8 %   35 % to 60 %
Metal2       12.9 %   35 % to 60 %
Metal3       15.1 %   35 % to 60 %
Metal4       13.5 %   35 % to 60 %
Metal5        8.4 %   35 % to 60 %
TopMetal1    12.4 %   25 % to 70 %
TopMetal2    15.6 %   25 % to 70 %
===========  =======  ===============

Besides the global minima (M1.j to M5.j, TM1.c, TM2.c), Metal2 to Metal5 also
fall under 25 % in every 800 um window that the rules step over the macro
(M2Fil.h to M5Fil.h, 20 windows a layer). The chip runs its fill on the
merged layout, where it sees the macro's wiring, so fill shapes keep their
spacing to it. Release 1.1's layout, as make rebuilds it with its final DEF
equal to ``release1_1``'s (run ``density1_1``), gives the same 87 markers,
each density within 0.2 % of release 1.2's. The density rules were not run
on the derivative's GDS.

Four-channel derivative
-----------------------

``gaibandha_cal_x4`` is placed like ``gaibandha_cal``: pins on the same
sides, both clocks at the bottom-left corner, the supply on TopMetal2
straps and signals on Metal1 to Metal5 only. Its die is 2435.04 x
1954.26 um, and its ports and the register window of channel 3 are given
in the interface description.

Placement
~~~~~~~~~

The pins lie on three edges, each group in the order below (left to right,
or bottom to top on the left edge). Positions are those of the LEF view,
which ``check_lef_pins`` holds to the floorplan.

=============  =======  ===================================================
Edge           Layer    Pins, in order
=============  =======  ===================================================
Bottom         Metal2   ``core_clk`` (x = 20.16 um) and ``axil_clk``
                        (30.24 um) at the corner, then for each channel c
                        from 0 to 3 its 60 pins ``mod_sel[60c]`` to
                        ``mod_sel[60c+59]`` at 9.12 um pitch from
                        x = 55.68 + 600c um, and ``pn_out[c]`` at
                        612.0 + 600c um, each group under the partition
                        that it feeds
Top            Metal2   the stream port, ``m_axis_tdata[0]`` at
                        x = 1155.84 um to ``m_axis_tvalid`` at 1303.20 um,
                        between the two middle partitions
Left           Metal3   from y = 1582.14 um: ``scan_in[k]`` and
                        ``scan_out[k]`` for k from 0 to 17 in pairs,
                        ``scan_en``, ``scan_mode``, ``core_rst_n``,
                        ``axil_rst_n``, then the AXI4-Lite port up to
                        ``s_axil_rvalid`` at 1937.04 um, beside the SRAM
                        band
=============  =======  ===================================================

The LEF obstructs Metal1 to Metal5 wherever the macro has wiring, and
TopMetal2 over the whole core with one rectangle, so a chip-level router
may cross the macro only on TopMetal1, between its straps. The four
partitions are inside the macro and need nothing from the chip level.

Power
~~~~~

``VDD`` and ``VSS`` are 39 TopMetal2 straps each, 4.0 um wide and
horizontal across the core at a pitch of 50.4 um, ``VSS`` from
y = 12.34 um and ``VDD`` 10 um above each ``VSS`` strap. The chip's grid connects to them from
above. Under them the top level has TopMetal1 straps of 3.2 um at 50.4 um,
which stop at the partitions, whose own TopMetal1 straps are joined to the
top's TopMetal2 by vias alone. The SRAMs' supply pins are joined by Metal5
straps. The IR drop limit of 3 % is shared between the levels: the
partition's own drop from its TopMetal1 pins and the top level's from its
TopMetal2 pins add up, and the chip's grid adds its own on top.

Views
~~~~~

``make views DESIGN=cal_channel`` and then ``make views
DESIGN=gaibandha_cal_x4`` build the views of both levels into
``build/cal_channel/views/`` and ``build/gaibandha_cal_x4/views/``. The
chip level needs only those of ``gaibandha_cal_x4``, together with the
partition's netlist for a gate-level simulation and the partition's SPEF
for flat timing:

=================  ===================================================
View               Content
=================  ===================================================
GDS                ``gaibandha_cal_x4.gds``, the merged layout, with the
                   four partitions' layout, the SRAMs and the cells
LEF                the top level's abstract, pins and obstructions as
                   above
Liberty            ``gaibandha_cal_x4_slow.lib`` (1.08 V, 125 C) and
                   ``_fast.lib`` (1.32 V, -40 C), timing models of the
                   functional mode, each written in a session of its
                   own from the sign-off parasitics of its corner
SDC                one self-contained file per mode, ``func`` and
                   ``shift``, made as for ``gaibandha_cal``
Netlist            ``gaibandha_cal_x4.v``, which instantiates
                   ``cal_channel`` four times, and ``cal_channel.v``,
                   the partition's own netlist; a gate-level simulation
                   needs both
SPEF               the top level's parasitics per corner, and the
                   partition's (``cal_channel_slow.spef``, ``_typ`` and
                   ``_fast``), which apply to each of its four copies
=================  ===================================================

The partition's own views (LEF, Liberty at the slow, typical and fast
corners, SPEF, netlist and GDS) serve the top level's flow and sign-off,
which place ``cal_channel`` as a hardened block, and the merge of its GDS
into the top's. The top level's Liberty models carry the partitions'
timing through the partition's models, so a path inside a partition that
does not reach a port is not in them. ``make flat_timing`` times both
levels flat with their netlists and SPEFs, and is what the derivative's
clock figures come from.

The scan chains are 18, at most 1,000 flops each: chain 4c + j runs
through chain j of partition c, chain 16 holds the top level's ``core_clk``
flops and chain 17 its ``axil_clk`` flops. The shift mode's budgets and
the scan enable timing are those of ``gaibandha_cal``.

How the derivative's models are written
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models of both derivative levels are written as ``gaibandha_cal``'s
are, one session a corner from the functional constraints without the
driving cell, with two settings of their own since release 2.1.1. The
writer's timer takes each input of a gate alone, as the cells' Liberty is
characterized and as the sign-off timing does; left to itself it treats two
inputs that carry one signal (a strobe and its complement) as switching
together and takes up to 35 ps off the early delay, which made hold arcs up
to 39 ps pessimistic. And the partition's models carry a max transition a
corner, because the writer times every input with the other inputs at the
end of the transition axis. The range is the largest transition that the top
level gives any partition pin, with 15 % added:

========  =========================  =======================  =================
Corner    Pin transitions at the     Model's max transition,  Index points
          top level                  end of its axis
========  =========================  =======================  =================
slow      0.046 to 1.055 ns          1.25 ns                  0 to 1.246 ns, 8
typical   0.030 to 0.685 ns (slow    0.80 ns                  0 to 0.796 ns, 8
          wires)
fast      0.019 to 0.375 ns          0.45 ns                  0 to 0.446 ns, 8
========  =========================  =======================  =================

The top level must keep every partition pin below that max transition, which
the partition's Liberty states and the top level's sign-off checks. The top
level's own models keep the cells' 2.5 ns, since the chip level drives its
inputs. The released level's models are release 1.1's, written before these
settings; see its check below.

Checks of the derivative's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check_views DESIGN=cal_channel`` and ``DESIGN=gaibandha_cal_x4``
run the checks of ``gaibandha_cal`` at each level, and ``make
check_views_bad`` their faulty copies, where each must fail. The Liberty
check of both levels times its two sides in OpenSTA, not in the tool that
wrote the models. At the top level the Liberty models are compared with flat
timing of both levels, the partition's netlist and SPEF read under each of
its four instances, and ``check_port_budgets`` sets the partition's port
budgets beside the flat slack through its ports. ``check_model_arcs`` holds
every pin and arc of each model, minimum period and pulse width included, to
the inventory of release 2.1's models. The release run ``release2_1_1`` gave:

========================  ==============================  ==============================
Check                     ``cal_channel``                 ``gaibandha_cal_x4``
========================  ==============================  ==============================
View SDC                  692 slacks a mode, no           1,876 slacks a mode, no
                          difference                      difference
Liberty                   346 figures at each of slow,    922 figures a corner, all
                          typical and fast, all within    within 10 ps (worst +4.7 ps,
                          10 ps (worst +8.1 ps, setup     a scan output, slow)
                          of ``read_index[5]``, slow)
LEF pins                  173 pins, no failure            469 pins, no failure
Arc inventory             1,089 pins and arcs a corner,   2,845 a corner, as release
                          as release 2.1                  2.1
Port budgets                                              17 budgets in two modes, all
                                                          met by flat timing
========================  ==============================  ==============================

The check reads every arc at one transition (0.1 ns) and one load (20 fF).
``make model_error DESIGN=gaibandha_cal_x4`` reads the partition's models
where the top level does, each input at its own transition from the top
level, and at every midpoint between the models' index points. The worst
difference was +6.4 ps at the top level's transitions and +8.3 ps at a
midpoint, both on the setup of ``read_index[5]`` at the slow corner, with
the model on the safe side, and no figure reached the tolerance of 10 ps.
The models stay a few picoseconds pessimistic on the read index
and reset inputs, because of the other inputs' transition that the writer
assumes.

The released level's models have not been written again. Its check runs the
writer's own timer on both sides and passes (792 figures a corner, worst
4.8 ps), but with OpenSTA as the flat side nine hold arcs of the AXI4-Lite
write inputs come out 12 to 46 ps pessimistic in the model:
``s_axil_wstrb[0]`` to ``[3]`` (+33.6 to +46.0 ps slow, +14.9 to +18.8 ps
fast) and ``s_axil_wdata[16]`` (+12.4 ps slow). A chip-level timer that
reads them sees those inputs with more hold than they need, which is on the
safe side.
Release 1.2 writes them again, see below.

Release 1.2
-----------

Release 1.2 of ``gaibandha_cal`` gives the element correlator of each
channel the remainder form that the derivative has had since release 2.1.
It is made as a functional ECO on release 1.1's routed database, so the
pins, pin order, outline, SRAMs, power grid and clock tree stay, and the
macro, its module and its views keep their names. ``make views
DESIGN=gaibandha_cal_eco`` writes the views into
``build/gaibandha_cal_eco/views/``, and ``make check_views
DESIGN=gaibandha_cal_eco`` checks them.

The chip must take again the GDS, the netlist, both SPEFs and both Liberty
models. The SDC of each mode is written again from the same constraints.
The chip keeps release 1.1's LEF, because ``check_lef_equal`` holds the new
LEF's pins (names, directions, antenna figures, shapes and layers) and its
outline to those of release 1.1's LEF. Its faulty run, with ``pn_out[0]``
moved by one track, must fail. The obstructions on Metal1 to Metal5 follow
the macro's wiring and can change where the ECO wires, so a chip that routes
over the macro on those layers must read them from the new LEF.

The Liberty models are now written as the derivative's are since release
2.1.1, with each input of a gate timed alone. Both sides of the Liberty
check run in OpenSTA, so the flat side is not timed by the tool that wrote
the models, and ``check_model_arcs`` holds every pin and arc of both models
to release 1.1's (2,508 lines a corner, minimum period and pulse width
included). The models keep the cells' 2.5 ns as the end of their transition
axis, as the derivative's top level does, although the writer times every
input with the other inputs at that end. Only the setup arcs of
``s_axil_awaddr``, whose bits are compared together to select a register,
feel it: written once more with the axis ending at 0.5 ns, they came out up
to 6.0 ps (slow) and 4.8 ps (fast) lower, and no other arc moved by more
than 1.1 ps. The check finds them at most 5.3 ps pessimistic, within its
tolerance, and a max transition in the model would put a limit on the
chip's drivers that release 1.1 did not have, so this level sets none.

On the ECO's own layout (release run attempt ``release1_2a``) both Liberty
checks passed with 792 figures a corner, the worst difference being +5.4 ps
(slow) and +3.7 ps (fast) on the setup of ``s_axil_awaddr[10]``, and the
LEF's pins and outline equal release 1.1's. Before the ECO's own database
existed, the views were written and checked on release 1.1's final
database, copied into the ECO's final folder, and there both
Liberty checks passed with 792 figures a corner, the worst difference being
+5.3 ps (slow) and +3.7 ps (fast) on the setup of ``s_axil_awaddr[10]``.
Against release 1.1's models only the hold arcs of ``s_axil_wdata`` and
``s_axil_wstrb`` moved, all of them down, and the nine that were over the
tolerance now agree with flat timing:

====================  ======  ==================  ==================
Hold arc              Corner  Release 1.1 model   Release 1.2 model
                              less flat timing    less flat timing
====================  ======  ==================  ==================
``s_axil_wstrb[0]``   slow    +39.5 ps            +0.2 ps
``s_axil_wstrb[1]``   slow    +33.6 ps            -1.0 ps
``s_axil_wstrb[2]``   slow    +46.0 ps            +0.1 ps
``s_axil_wstrb[3]``   slow    +39.7 ps            +0.7 ps
``s_axil_wdata[16]``  slow    +12.4 ps            -0.3 ps
``s_axil_wstrb[0]``   fast    +16.8 ps            +0.1 ps
``s_axil_wstrb[1]``   fast    +14.9 ps            +0.4 ps
``s_axil_wstrb[2]``   fast    +18.8 ps            +0.4 ps
``s_axil_wstrb[3]``   fast    +16.5 ps            +0.5 ps
====================  ======  ==================  ==================
