Outline from the area after the scan swap
=========================================

The first placement used an outline of 1965.6 x 1572.5 um, derived from the
synthesized cells and the SRAMs at 63 %. Every flop is replaced by the larger
scan flop after the floorplan, so the design as placed started at 71.9 %, not
at the specification's 63 %. The floorplan summary of that run read::

    utilization 0.6294
    utilization_scan 0.7185

At the same time the SRAM read paths had an inverter pair in front of their
capture flops, which placement repair had put there to reach flops that
global placement had pulled away from the pins::

    5.414  ^ ...g_bank[1].u_sram.u_macro/A_DOUT[2]
    5.477  v rebuffer12348/Y (sg13g2_inv_4)
    5.542  ^ rebuffer12347/Y (sg13g2_inv_8)
    0.145  slack (MET)

The floorplan now counts every synthesized flop at the Liberty area of
``sg13g2_sdfrbp_1`` before the outline is drawn, so the netlist alone fixes
the outline. Placement holds the A_DOUT nets from repair and puts each capture
flop at its pin, in the two rows beyond the halo, before global placement. The
floorplan check derives utilization the same way and fails on a capture flop
that is more than 25 um from its pin or behind any cell. It was run on the old
layout and failed there (utilization 0.718, 162 read data bits not captured
at their pins), and passes on the new one.

============================== ================ ================
Figure                         Before           After
============================== ================ ================
Core (um)                      1965.6 x 1572.5  2102.9 x 1682.1
Utilization at the floorplan   71.9 %           62.8 %
Utilization as placed          73.6 %           64.8 %
SRAM read slack, placed (ns)   0.14 to 0.31     0.33 (all six)
Cells in front of capture      162 bits         none
============================== ================ ================

Slacks are at the slow corner with ideal clocks, as placement reports them.
