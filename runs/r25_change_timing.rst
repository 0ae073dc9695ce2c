.. ============================================================
.. r25_change_timing.rst    R25, timing of release 1.4's paths
.. ============================================================

==========================================
R25: timing of the paths that 1.4 changes
==========================================

1 Question
==========

Release 1.4 adds two gates to each amplitude clamp's overflow term and two
to the read value of s_axil_rdata[1], and reroutes the QN nets of the two
stage1_sat flops, which also feed the next scan flop through hold buffers.
No repair may run, so every changed path had to keep the goals of release
1.3 as built: setup at SS in functional mode at least +50 ps, hold at
least +10 ps in both modes from SS to FF. R25 timed the changed endpoints
and every path from the stage1_sat flops on the 1.3 and 1.4 final layouts,
each with its OpenRCX SPEF, one corner to a session
(``make change-timing RELEASE=1.4``, commit 2dd8511, 1.4 final DEF sha256
e13d9824ff91, 1.3 final DEF d702e162ba62).

2 Result
========

Table 1 gives the worst path of each group in functional mode. Setup at FF
and setup in shift mode keep over 500 ps on every group.

.. table:: Table 1. Changed paths, functional mode, in ps

   ==================================  ===========  ===========  ==========  ==========  ==========  ==========
   Endpoints or start points           Setup SS     Setup SS     Hold SS     Hold SS     Hold FF     Hold FF
                                       1.3          1.4          1.3         1.4         1.3         1.4
   ==================================  ===========  ===========  ==========  ==========  ==========  ==========
   u_confidence0.out_amp[7:0]          +254.3       +223.2       +106.5      +85.8       +50.7       +39.9
   u_confidence1.out_amp[7:0]          +349.5       +305.7       +114.1      +94.0       +51.0       +40.7
   u_csr.s_axil_rdata[0]               +475.2       +475.1       +63.5       +63.5       +32.2       +32.3
   u_csr.s_axil_rdata[1]               +495.2       +450.9       +58.8       +58.8       +26.7       +26.7
   paths from both stage1_sat flops    +622.5       +600.2       +46.3       +64.0       +17.8       +25.6
   ==================================  ===========  ===========  ==========  ==========  ==========  ==========

The worst setup path to out_amp starts at u_zone_seq.sh_amp_shift[0] and
runs through the overflow term, which now passes an inverter and a NAND2
of the spare group: it lost 31.1 ps in unit 0 and 43.8 ps in unit 1, whose
NAND2x1 drives the eight gates in place of an OA33x2. The worst hold path
to out_amp is new, from stage1_sat through the NAND2, and keeps +39.9 ps at
FF. The worst setup path to s_axil_rdata[1] starts at a clk_core counter
(u_zone_seq.frame_count[1], timed at one core period) and lost 44.3 ps to
the NOR2, the inverter and its 27.8 um wire. The paths from stage1_sat
gained hold (+17.8 to +25.6 ps at FF), because its QN net now runs farther
before the hold buffers of its scan stitch. In shift mode hold at FF is
the same but for s_axil_rdata[0] and [1] (+31.8 and +26.3 ps, unchanged).

Every changed path keeps its setup goal by over 170 ps and its hold goal
by over 15 ps, so the fallback point at the eight out_amp D inputs and the
spare buffers were not needed. Over the whole block the flow read +68.7 ps
of setup at SS and +14.1 ps of hold at FF in both modes, the same as on
1.3; sign-off's figures are in S27.

3 Not checked
=============

The groups are timed at SS and FF; TT was read only by sign-off. The
SRAM timing views are typical only, which touches none of these paths.
