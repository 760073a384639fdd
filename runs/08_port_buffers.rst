Port buffers kept at their pins
===============================

The Liberty check of the views failed on the setup times of 13
``s_axil_wdata`` bits, with the model up to 13.2 ps optimistic at the check's
transition. Those pins drove long wires to their first buffers. We read the
port nets of every stage database of the layout of run 07 (build
``scanen_timing``, read only) in a session of our own. The long wires
were there from placement on. ``s_axil_wdata[0]`` reached ``rebuffer12205``
1,226 um from its pin right after placement, and the same held for the 12
other bits. The placement log counts 240 input buffers added at the ports,
and then 5,022 buffers taken out and 2,188 added by the setup repair.
The port buffers of those bits were among them, and the new ``rebuffer*``
cells stood next to the logic that they drive. We take this from the cell
names, because no database was written between the repairs of a stage.
Other ports were far from their first cells as well. ``axil_rst_n`` went
150 um to a slew buffer after placement, and ``core_rst_n`` 155 um after the
clock tree stage. The tied outputs ``s_axil_bresp[0]`` and
``s_axil_rresp[0]`` had their synthesis buffers 756 and 331 um away, because
``buffer_ports`` leaves constant ports out. ``scan_mode``, held by case
analysis, had no buffer at all and ran 1.0 mm to a multiplexer until the ECO
buffered it 56 um from the pin.

Fix
---

After ``buffer_ports`` the place stage gives ``scan_mode`` a buffer at its
pin. It then checks that every port but the two clocks meets exactly one
buffer, puts that buffer at its pin and marks the port net do-not-touch.
The first try stopped there. Placement then kept every port wire within 30
um, but the repair of the clock tree stage moved some port buffers along
late paths or off sagging rails, as its log suggests (49 cells were moved
off the rails that sag most). ``m_axis_tready``'s went to 76.1 um,
``s_axil_awready``'s to 65.7 um and ``s_axil_wstrb[0]``'s to 62.1 um. The
port buffers are now fixed (``FIRM``) once placement has legalized them.
The repairs evidently do not size them after that either. No port buffer
changed its cell from placement to the final database. In run 07 hold repair
had turned 188 port buffers into delay cells, and now it adds its delay
behind them.

Every stage report has a new line with the longest wire from a port to its
first cell, clock ports aside. It is the routed length where the net has
wires and the distance between the pins otherwise.

Results
-------

``make finish views BUILD=build/portbuf/gaibandha_cal`` started from the
synthesized netlist and floorplan of run 07 and took 5 min 33 s. The
longest port wire of each stage database, as the new report line measures
it, was:

======  ===========================  ===========================
Stage   Run 07                       This run
======  ===========================  ===========================
place   1226.1 um, s_axil_wdata[0]   30.0 um, s_axil_awvalid
cts     1226.1 um, s_axil_wdata[0]   30.0 um, s_axil_awvalid
route   1343.0 um, scan_mode         29.6 um, s_axil_awvalid
eco     1245.4 um, s_axil_wdata[0]   29.6 um, s_axil_awvalid
final   1245.4 um, s_axil_wdata[0]   29.6 um, s_axil_awvalid
======  ===========================  ===========================

The longest one is now the 30 um to the ``sg13g2_buf_16`` of
``s_axil_awvalid``, which placement sized up before it fixed the buffer.
18 ports had more than 50 um of wire in run 07, and none has now. The view
checks on this build gave::

    liberty slow: 776 figures compared, tolerance 0.0100 ns, 0 failures
    liberty fast: 776 figures compared, tolerance 0.0100 ns, 0 failures
    lef_pins: 404 signal pins on a 2123.04 x 1704.78 um outline, 0 failures

The SDC check passed in both modes with no difference, and the Liberty check
still failed on its faulty copy. Sign-off was run as ``signoff run ...
--only timing,placement,routing,antenna`` (run ``portbuf``) and passed
all 11 checks that this selects, as run 07 had.

=====================================  ===============  ===============
Figure                                 Run 07           This run
=====================================  ===============  ===============
Liberty check failures, slow / fast    13 / 11          0 / 0
Worst Liberty difference, slow (ps)    -13.2            +4.2
Worst Liberty difference, fast (ps)    -12.8            +2.1
Setup slack, sign-off (ns)             0.212            0.184
Hold slack, sign-off (ns)              0.090            0.077
Setup slack, flow's final (ns)         0.020            -0.010
Cell area (um2)                        2,112,878        2,107,593
Wire length (um)                       5,322,934        5,232,843
=====================================  ===============  ===============

The Liberty figures of run 07 are those of the views of run 06, as the
integration notes give them, because no views were written for run 07.
The ``s_axil_wdata`` setup times now agree with flat timing within 0.2 ps.
The worst setup path at sign-off is the same feedthrough as before, from
``s_axil_awvalid`` to a ready output, now with 28 ps less slack.

Not checked
-----------

- The flow's own final report, with nominal extraction, shows one failing
  endpoint (``s_axil_wready``, -0.011 ns at the slow corner), where run 07
  had +0.020 ns. Sign-off passes this path with 0.184 ns.
- Only the timing and the placement, routing and antenna checks of sign-off
  were run. DRC, LVS, the grid, power, drop and every logic and function
  check were not, and neither were the project's equivalence proof or scan
  shift simulation of the final netlist. ``runs/signoff.csv`` was not
  recorded again.
- The port wire line is a report only. No limit stops a build whose port
  wires grow, and the Liberty check remains the gate for that.
- The build used the netlist of run 07, synthesized before the element
  correlator got its new update.
- The port buffers can no longer be sized behind the clock tree. Where a
  later layout needs a stronger one, placement must size it first.
- The check that every port meets exactly one buffer was seen to fail once,
  on the placed database of run 07: ``port scan_mode meets 2 cells, not a
  buffer of its own``. The new report line gave 1245.4 um on the final
  database of run 07.
