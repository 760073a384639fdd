Designed core_clk tree
======================

A first tree came from the tree builder alone, with ``sg13g2_buf_16`` at its
root. It routed cleanly, but it put each SRAM's A_CLK about 1 ns ahead of the
registers (0.75 ns against 1.88 ns), because it balances an SRAM by the clock
delay inside the macro, and it left no place for the trunk and H-tree of the
plan.

The designed tree now runs from the port at the bottom-left corner over three
``sg13g2_buf_16`` stages (1667 um from the port to the H-tree root, so about
556 um apart), then over four H-tree levels to 16 taps. Each level splits its
sinks at their median, across x and y in turn, so every tap serves 557 sinks
and stands at their centre. Trunk and H-tree nets route on Metal4 and Metal5
with double width and spacing. Each SRAM has its own root buffer in the bank
channel, one buffer for A_CLK and four leaf buffers of eight capture flops.

The first build showed that the tree builder balances each tap's leaves well
(within 60 ps) but not the taps against each other, because the upper taps
serve sinks spread across the bank channel and get deeper leaves::

    clock_h_0_0_0_0_net 556 sinks  1.80 to 1.81 ns
    clock_h_1_1_0_1_net 479 sinks  2.31 to 2.35 ns

At the slow corner with derates that gave 1.58 to 2.30 ns, 0.72 ns of skew.
Early taps now get ``sg13g2_buf_4`` stages in front of them until they meet
the latest tap. The first version aimed at the latest tap of each round, and
a buffer that overshot raised the aim every round (2.15 ns became 2.47 ns).
The aim is now the latest tap as the tree builder left it. Each SRAM's
capture leaves then get ``sg13g2_buf_2`` stages until A_CLK leads them by
about 0.2 ns, and axil_clk gets buffers at its root until its mean arrival
meets core_clk's.

=================================== ============== ================ ================
Figure (slow corner, 5 % derates)   Tool's tree    Designed, first  Designed, final
=================================== ============== ================ ================
Tap means (ns)                      n/a            1.68 to 2.15     2.09 to 2.21
Insertion delay, core_clk (ns)      1.88           2.30             2.18
Skew, core_clk (ns)                 0.46           0.72             0.44
A_CLK lead on capture flops (ns)    not measured   not measured     0.19
axil_clk latest against core_clk    not measured   0.76 early       0.17 early
=================================== ============== ================ ================

The final column is ``make clock_report`` on the routed and extracted layout
(nominal extraction for both corners). There it also read 0.95 ns insertion
and 0.20 ns skew at the fast corner, and for axil_clk 2.01 ns and 0.42 ns at
the slow corner. The other columns are placement estimates in the clock tree
stage. The tree builder's own tree was not routed through clock_report.
