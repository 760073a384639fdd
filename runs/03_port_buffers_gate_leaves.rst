Port buffers and leaves behind the clock gates
==============================================

The first sign-off pass over timing (``signoff run ... --only timing``) on the
routed design with the designed tree failed on three counts::

    fail port_buffers: 105 ports meet logic with no buffer or pad between: m_axis_tdata[0], ...
    fail slew/func/typ_1p20V_25C: 442.05 ps (at most 150), u_stream_readout.u_low_word.g_byte[2].value[17]$_DFF_PN0_/CLK; 3806 of 13802 pins over
    fail hold/shift/fast_1p32V_m40C: -0.093022 ns (at least 0), scan_in[1] to ...delayed_cnt_a[5][5]$_DFF_PN0_/SCD; 13 of 28489 endpoints miss

Setup passed in both modes at every corner (0.344 ns worst), and so did the
sdc, constrained and exceptions checks.

The ports had no buffer because placement never put one there, so it now runs
``buffer_ports`` after global placement. The slow clock edges were those
behind the clock gates. ``sg13g2_slgcp_1`` drives up to eight flops and gave
them up to 442 ps at the typical corner, against the 150 ps that sign-off
allows at a register clock pin. Every gated net now gets a leaf buffer from the
tree builder. Built in the same call as the taps, these leaves were not
balanced against them, and skew rose to 0.88 ns. They are now built first, so
that the tap trees see the delay behind each gate. The hold misses on the scan
inputs were left to the ECO stage, which now runs on the routed database
before finishing.

================================ =============== =============== ===============
Figure (routed, extracted)       First pass      Gate leaves,    Gate leaves
                                                 one call        first
================================ =============== =============== ===============
Ports without a buffer           105             0 (not run)     see run 04
core_clk insertion, slow (ns)    2.18            2.43            2.30
core_clk skew, slow (ns)         0.44            0.88            0.44
axil_clk skew, slow (ns)         0.42            0.76            0.24
Worst setup, func slow (ns)      0.17            0.06            0.04
Worst hold, all scenes (ns)      -0.03           0.04            0.07
================================ =============== =============== ===============

Clock figures are from ``make clock_report``, slacks from the flow's own
timing of the final stage, both on the nominal extraction. The second column
was not run through sign-off.
