Gaibandha-CAL interface
=======================

This is what is seen at the ports and registers of ``gaibandha_cal``, the
released three-channel macro, and of its four-channel derivative
``gaibandha_cal_x4``. The parameter ``NUM_CHANNELS`` (2 to 4) sets the
channel count, written N below, and ``SCAN_CHAINS`` the number of scan
chains. The data path
behind the ports is defined in the specification.

Ports
-----

=====================  =========  =====  ==========  =====================================
Port                   Width      Dir    Clock       Function
=====================  =========  =====  ==========  =====================================
``core_clk``           1          in                 160 MHz core clock
``axil_clk``           1          in                 80 MHz, core_clk divided by 2, aligned
``core_rst_n``         1          in     async       core reset, active low
``axil_rst_n``         1          in     async       register-interface reset, active low
``mod_sel``            60 N       in     core_clk    element-select bits, see below
``pn_out``             N          out    core_clk    PN test signal per channel
``m_axis_tdata``       64         out    core_clk    two 32-bit sample words
``m_axis_tkeep``       8          out    core_clk    ``8'h0F`` on a padded last beat
``m_axis_tvalid``      1          out    core_clk
``m_axis_tready``      1          in     core_clk
``m_axis_tlast``       1          out    core_clk    last beat of a channel's chirp
``m_axis_tdest``       2          out    core_clk    channel number
``s_axil_awaddr``      12         in     axil_clk    byte address
``s_axil_awvalid``     1          in     axil_clk
``s_axil_awready``     1          out    axil_clk
``s_axil_wdata``       32         in     axil_clk
``s_axil_wstrb``       4          in     axil_clk
``s_axil_wvalid``      1          in     axil_clk
``s_axil_wready``      1          out    axil_clk
``s_axil_bresp``       2          out    axil_clk    ``OKAY`` or ``SLVERR``
``s_axil_bvalid``      1          out    axil_clk
``s_axil_bready``      1          in     axil_clk
``s_axil_araddr``      12         in     axil_clk
``s_axil_arvalid``     1          in     axil_clk
``s_axil_arready``     1          out    axil_clk
``s_axil_rdata``       32         out    axil_clk
``s_axil_rresp``       2          out    axil_clk
``s_axil_rvalid``      1          out    axil_clk
``s_axil_rready``      1          in     axil_clk
``scan_en``            1          in     both        shift enable, 0 in use
``scan_mode``          1          in     both        test mode, 0 in use
``scan_in``            SCAN_CH.   in     both        chain inputs
``scan_out``           SCAN_CH.   out    both        chain outputs, low until stitched
=====================  =========  =====  ==========  =====================================

``scan_en`` is held low in functional use. In scan shift it is timed as an
input with a budget of 10 ns (maximum) and 0 ns (minimum) against both
``core_clk`` and ``axil_clk``.

Bit ``60c + 15k + e`` of ``mod_sel`` is element ``e`` of sample ``k`` of
channel ``c``. Samples 0 and 2 belong to modulator A and samples 1 and 3 to
modulator B, in time order. ``mod_sel`` is sampled at every ``core_clk``
edge.

Four-channel derivative
-----------------------

The derivative's top level ``gaibandha_cal_x4`` has exactly these ports
with N = 4 and ``SCAN_CHAINS`` = 18, and no parameter of its own:

==========================  ==========================================
Item                        Four-channel derivative
==========================  ==========================================
``mod_sel``                 240 bits, channel c at bits 60c to 60c + 59
``pn_out``                  4 bits
``m_axis_tdest``            channels 0 to 3
``ID``                      ``0x4743_4104``
Estimate window             channel 3 at 0x700 to 0x7C4, as channel 0's
                            plus 0x300
``CONTROL`` ``pn_enable``   bits [7:4], one per channel
``PN_SEED[c]``              0x020 to 0x02C, reset ``0x40_0001 + c``
Backpressure tolerance      for L of 16 or more, ``m_axis_tready`` low
                            for at most (7 - 4) x L = 3L cycles in every
                            window of 8L cycles that starts at a hand-over
Scan chains                 18: chain 4c + j runs through chain j of
                            channel c, chain 16 holds the top level's
                            ``core_clk`` flops and chain 17 its ``axil_clk``
                            flops
==========================  ==========================================

Inside it, each channel is the hardened partition ``cal_channel``, whose
ports are those of the RTL module. It is placed four times by the top
level, and only the integration of the derivative's own macro sees them.

=================  =====  ===  ==================================================
Port               Width  Dir  Function
=================  =====  ===  ==================================================
``clk``            1      in   ``core_clk``
``rst_n``          1      in   core reset from the top level's synchronizer
``scan_en``        1      in   shift enable
``scan_in``        4      in   inputs of the partition's four chains
``scan_out``       4      out  outputs of the partition's four chains
``mod_sel``        60     in   the channel's element-select bits
``adapt_elem``,    1      in   adaptation enables from ``CONTROL``
``adapt_lms``,
``adapt_comb``
``elem_shift``     4      in   from ``STEP``
``lms_shift``      5      in   from ``STEP``
``offset_shift``,  4      in   from ``STEP``
``gain_shift``
``pn_enable``      1      in   the channel's bit of ``CONTROL``
``pn_seed``        23     in   the channel's ``PN_SEED``
``read_index``     6      in   word of the estimate window being read
``pn_out``         1      out  PN test signal
``sample``         18     out  output sample, with ``sample_valid``
``sample_valid``   1      out  one core cycle in every 8
``read_data``      32     out  the registered estimate word
=================  =====  ===  ==================================================

Stream port
-----------

A beat carries two 32-bit words of one channel's chirp, the earlier one in
bits 31:0. Each word is laid out as follows.

=======  ========  ==================================================
Bits     Field     Meaning
=======  ========  ==================================================
17:0     sample    output sample, signed, LSB ``2^-13`` of a level
18       valid     1 for a sample, 0 in the padding of an odd chirp
26:19    seq       chirp sequence number
31:27    zero
=======  ========  ==================================================

A chirp leaves channel by channel, in channel order, each channel as
``ceil(L / 2)`` beats with ``m_axis_tlast`` on the last. With an odd L the
upper word of the last beat is all zero and ``m_axis_tkeep`` is ``8'h0F``.
The port follows AXI4-Stream: while ``m_axis_tvalid`` is high and
``m_axis_tready`` low, every output holds. ``m_axis_tvalid`` is low while
the core is in reset, and a beat in flight at a core reset is lost.

Register access
---------------

The AXI4-Lite slave takes one write and one read at a time, independently.

Write. ``s_axil_awready`` and ``s_axil_wready`` rise together, in the cycle
in which ``s_axil_awvalid`` and ``s_axil_wvalid`` are both high and no
write response is waiting, so address and data are always accepted at the
same edge A. The register changes at edge A. ``s_axil_bvalid`` is high from
edge A until ``s_axil_bready``. Bytes with ``s_axil_wstrb`` low are kept.
A write to a read-only or unmapped address changes nothing and answers
``SLVERR``.

Read. ``s_axil_arready`` is high while no read is waiting and the domain is
out of reset. The address is accepted at edge A, and ``s_axil_rvalid``
rises at the next ``axil_clk`` edge with the register's value after edge A,
holding until ``s_axil_rready``. An unmapped address answers ``SLVERR`` with
zero data.

Requests that meet:

* A write and a read of one register accepted at the same edge: the read
  returns the new value.
* A read of an estimate while it updates: the value after edge A, whole.
* ``chirp_length`` written during a chirp: used from the next chirp.
* A read of a core register while only the core is in reset: ``SLVERR``,
  zero data. Writes to the configuration are accepted as usual.
* A write and a read of different registers: independent, in any order.

Register map
------------

Addresses are byte offsets. Address bits 1:0 are ignored. Fields not
listed read as zero and ignore writes. Channel c has its estimate window at
``0x400 + 0x100 c``, for c below N; the windows of absent channels are
unmapped. Addresses of a window that the table doesn't list are unmapped.

=========  ================  ====  ========  ==========================================
Offset     Name              Mode  Reset     Fields
=========  ================  ====  ========  ==========================================
0x000      ``ID``            RO    see text  ``0x4743_4100 + N``
0x004      ``CONTROL``       RW    0x000     [0] ``capture``, [7:4] ``pn_enable``
                                             per channel (bits of absent channels
                                             read as zero and ignore writes),
                                             [8] ``adapt_elem``, [9] ``adapt_lms``,
                                             [10] ``adapt_comb``
0x008      ``STEP``          RW    0x0808    [3:0] ``elem_shift``, [12:8] ``lms_shift``,
                                   0C08      [19:16] ``offset_shift``,
                                             [27:24] ``gain_shift``
0x00C      ``CHIRP_LENGTH``  RW    0xFF      [7:0] L - 1
0x010      ``STATUS``        RO    0         [0] chirp filling, [1] readout busy,
                                             [15:8] ``seq``
0x014      ``DROPS``         RO    0         [15:0] dropped chirps, saturating
0x018      ``CHIRPS``        RO    0         [15:0] chirps handed to the readout,
                                             wrapping
0x020+4c   ``PN_SEED[c]``    RW    see text  [22:0] LFSR seed, never zero, for c
                                             below N; the others are unmapped
0x400+     ``TAP[k]``        RO    0         LMS tap k at ``+4k``, k = 0 to 15
0x440+     ``EST_A[e]``      RO    0         element estimate, A, at ``+4e``
0x480+     ``EST_B[e]``      RO    0         element estimate, B, at ``+4e``
0x4C0      ``OFFSET``        RO    0         combiner offset
0x4C4      ``GAIN``          RO    0         combiner gain
=========  ================  ====  ========  ==========================================

The estimate registers are shown for channel 0 and repeat every 0x100.
Their 24-bit values are sign-extended to 32 bits. ``EST_A`` and ``EST_B``
read modulator A's and modulator B's element estimates. The remainders of
the element update can't be read. They run while ``adapt_elem`` is 0, so
clearing and setting ``adapt_elem`` holds and resumes the estimates without
clearing anything, and the remainder left by an old ``elem_shift`` is
carried whole into the next update. ``CONTROL`` resets with every loop off,
so no estimate moves until software sets an adapt bit (release 1.1 of
``gaibandha_cal`` reset it to 0x700, all three adapt bits set). ``STEP``
resets to ``0x0808_0C08``: element shift 8, LMS shift 12, offset and gain
shifts 8. ``PN_SEED[c]`` resets to ``0x40_0001 + c``. A write that would
leave a seed at zero is ignored, so the LFSR can never lock. Strobes merge
as for every register. ``ID``, ``STEP``, ``CONTROL``,
``CHIRP_LENGTH`` and the seeds are in the ``axil_clk`` domain. ``STATUS``,
the counters and the estimates are in the ``core_clk`` domain.

Resets
------

Both reset pins are asynchronous. Each passes two flip-flops of its own
domain's clock, so a domain enters reset at the second edge of its clock
that samples the pin low and leaves it at the second edge that samples it
high. A ``core_rst_n`` that falls in the core cycle before edge k puts the
core in reset at edge k + 1. What each reset clears, and the minimum
lengths, are given in the specification, section Resets.

A read of a core register (``STATUS``, ``DROPS``, ``CHIRPS`` or an
estimate) with address edge A is decided by the core at edge A + 1:

* If the core enters reset at edge A or earlier and leaves it at edge A or
  later, the read answers ``SLVERR`` with zero data.
* Otherwise it returns the value after edge A with ``OKAY``. This holds
  even when the core enters reset at edge A + 1, before the response rises
  at A + 2.

The ``axil_clk`` domain clears ``s_axil_rvalid`` and ``s_axil_bvalid`` as it
enters reset. A request whose response has not been taken by that edge is
lost, also one whose response would rise at that very edge, and the master
must issue it again after the reset. In that last case ``s_axil_rvalid`` or
``s_axil_bvalid`` can pulse briefly after the edge, until the clear reaches
its flip-flop, so a master must sample them at ``axil_clk`` edges only. A
write can also be accepted at the edge at which the domain enters reset.
Such a write changes its register until the clear at the next ``axil_clk``
edge, and its response is lost.

As an example, take a ``CHIRPS`` read whose ``s_axil_arvalid`` rises after
edge A - 2, and a reset of the minimum length whose pins fall in the core
cycle after edge A - 2 + n. The core then enters reset at edge A + n and
leaves it at A + n + 4, and the ``axil_clk`` domain enters reset at edge
A + 2 for n = 0 and 1 and at A + 4 for n = 2 and 3.

==========  ================================  ================================
n           Core alone                        ``axil_clk`` alone, or both
==========  ================================  ================================
-5          0 with ``OKAY`` (the count
            restarted at the reset)
-4 to -1    0 with ``SLVERR``
0           0 with ``SLVERR``                 no response
1           the count after A with ``OKAY``   no response
2 to 5      the count after A with ``OKAY``   the count after A with ``OKAY``
==========  ================================  ================================

The rows with n below 0 apply to a core reset alone. The pins are
asynchronous, so a pin that changes within the setup and hold window of an
edge can be taken at that edge or the next, and the answer is then that of
n or of n + 1.
