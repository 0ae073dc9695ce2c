.. ============================================================
.. r11_hand_off_ports.rst    R11, hand-off port budgets per group
.. ============================================================

=============================================
R11: hand-off port budgets against each group
=============================================

R11 wrote the hand-off views again on the release 1.0 layout and compared
the stand-alone constraints with the committed ones for every port group.
The build came from a clean checkout of commit 9831049 and is the layout of
run S05. The views were written by ``make views`` (VIEW_JOBS=4, one thread
per timing session) at commit cb8477e, and ``make test-check-views`` ran on
them. No layout stage ran. Because the checkout's files are newer than the
copied build, make was called with ``-o`` on the synthesized netlist and on
the four final-stage files, after the content stamps of every stage had been
checked to match their inputs.

Cause
=====

With the release files, the worst input setup at SS in func read 7.2 ps
more slack than with the committed constraints and the worst output setup
7.2 ps less. The hand-off files named the register nearest the mean clock
arrival at SS on each -max line and the one nearest it at FF on each -min
line. OpenSTA keeps one reference pin for the minimum and the maximum delay
of a port and clock edge, and the last command sets it for both. The -min
line, which follows, therefore moved every -max budget onto the FF
register. The timer's own write_sdc of the release file at SS shows it for
m_axis_tready::

   set_input_delay 0.000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_out.fifo_entry[0][47]$_DFFE_PP_/CLK}] [get_ports {m_axis_tready}]
   set_input_delay 440.000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_out.fifo_entry[0][47]$_DFFE_PP_/CLK}] [get_ports {m_axis_tready}]

The committed constraints, read in the same way, name
u_cordic1_f1.iteration[7].meta_q[10] on both lines. At SS that register's
clock arrives 7.2 ps later than u_out.fifo_entry[0][47]'s, and the input
path reports show exactly that step in the launch edge::

   committed   3.104  281.651 ^ u_cordic1_f1.iteration[7].meta_q[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
             440.000  721.651 ^ input external delay
             124.121   slack (MET)
   hand-off    0.322  274.438 ^ u_out.fifo_entry[0][47]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
             440.000  714.438 ^ input external delay
             131.335   slack (MET)

Latency, derates, uncertainty and the capture clock path are the same in
both reports, and clock reconvergence pessimism is 0.000 ps in both. The
output paths read the same 7.2 ps the other way. In shift the SS and FF
registers of clk_scan are 5.9 ps apart in early arrival at SS, which the
release comparison showed as the worst input and output hold at SS. At FF
the release files were exact, because there the last (FF) register is the
right one. The release comparison looked at the worst slack of the block
alone, and in shift that is a path from scan_en to scan_out, whose two ends
move together, so it could not see the group differences.

Fix
===

Every port delay now names the register nearest the mean at SS, on both
lines. Each minimum delay carries the clock's FF step, the early arrival at
FF of the register nearest the mean at FF less that of the SS register,
added on inputs and taken off on outputs. The port reports at FF showed
that the timer takes the early arrival of the reference pin for the
minimum delays of both directions (148.247 ps at u_out.fifo_entry[0][47]
on the m_axis_tdata[2] hold path). The FF session of the committed
constraints measures the SS registers' arrivals, so it now runs after the
SS session. The step is rounded to 0.001 ps on the tighter side. Table 1
gives the steps of R11.

.. table:: Table 1. FF steps of R11 (ps)

   ===============  ======  ==============  ===============
   Clock            Step    Input -min      Output -min
   ===============  ======  ==============  ===============
   clk_core         -0.057  -0.057          +0.056
   clk_cfg          +0.379  +0.378          -0.379
   clk_pix          -0.440  -0.440          +0.439
   clk_scan, shift  +0.676  +0.676          -0.677
   ===============  ======  ==============  ===============

The views comparison now checks the worst setup at SS and the worst hold at
FF for the block and for the inputs and the outputs of each port group
(pix\_, zs\_, m_axis\_, s_axil\_, scan\_ and rst\_) in both modes, and fails
a session where any of them differs by more than 0.01 ps or is missing on
either side. Budgets at 0.001 ps and slacks printed at 0.001 ps leave at
most 0.002 ps between equal timing, so the limit allows for rounding alone.

Results
=======

Table 2 gives the committed slack of each group and the difference from it
with the release files, timed again with the new comparison on the same
netlist and SPEF, and with the R11 files. A positive difference is kinder
than the committed constraints. A group without a timed path reads none on
both sides and is left out.

.. table:: Table 2. Worst port slack per group, setup at SS and hold at FF (ps)

   =====  ========  ======  =====  =========  ==========  ==========
   Mode   Group     Ports   Check  Committed  Release     R11
   =====  ========  ======  =====  =========  ==========  ==========
   func   pix\_     input   setup  +1016.267  -0.432      +0.000
   func   pix\_     input   hold   +6.216     +0.000      +0.000
   func   zs\_      output  setup  +314.501   -7.214      +0.000
   func   zs\_      output  hold   +56.412    +0.000      -0.001
   func   m_axis\_  input   setup  +124.121   +7.214      +0.000
   func   m_axis\_  input   hold   +23.142    +0.000      +0.000
   func   m_axis\_  output  setup  +234.381   -7.214      +0.000
   func   m_axis\_  output  hold   +49.074    +0.000      -0.001
   func   s_axil\_  input   setup  +354.081   +0.822      +0.000
   func   s_axil\_  input   hold   +25.527    +0.000      -0.001
   func   s_axil\_  output  setup  +570.695   -0.822      +0.000
   func   s_axil\_  output  hold   +53.000    +0.000      -0.001
   func   scan\_    input   setup  +186.237   +7.214      +0.000
   func   scan\_    input   hold   +17.479    +0.000      +0.000
   func   rst\_     input   setup  +718.037   +0.000      +0.000
   shift  pix\_     input   setup  +2566.511  -8.267      +0.000
   shift  pix\_     input   hold   +90.234    +0.000      -0.001
   shift  zs\_      output  setup  +2598.103  +8.267      +0.000
   shift  zs\_      output  hold   +64.740    +0.000      -0.001
   shift  m_axis\_  input   setup  +2566.081  -8.267      +0.000
   shift  m_axis\_  input   hold   +14.813    +0.000      +0.000
   shift  m_axis\_  output  setup  +2647.983  +8.268      +0.000
   shift  m_axis\_  output  hold   +57.403    +0.000      -0.001
   shift  s_axil\_  input   setup  +2456.840  -8.267      +0.000
   shift  s_axil\_  input   hold   +8.868     +0.000      -0.001
   shift  s_axil\_  output  setup  +2619.040  +8.267      +0.000
   shift  s_axil\_  output  hold   +69.658    +0.000      +0.000
   shift  scan\_    input   setup  +497.819   +0.001      +0.000
   shift  scan\_    input   hold   +9.151     +0.000      -0.001
   shift  scan\_    output  setup  +497.819   +0.001      +0.000
   shift  scan\_    output  hold   +50.125    +0.000      +0.000
   shift  rst\_     input   setup  +2085.827  -8.267      +0.000
   shift  rst\_     input   hold   +5.592     +0.000      +0.000
   =====  ========  ======  =====  =========  ==========  ==========

The release files were kinder than the committed constraints on six groups:
m_axis\_, s_axil\_ and scan\_ inputs in func by up to 7.2 ps, and zs\_,
m_axis\_ and s_axil\_ outputs in shift by 8.3 ps. With the R11 files every
figure agrees within 0.001 ps and none is kinder. ``make views`` ended with::

   views 332 s exit 0

and each of its four comparison sessions passed every line, for example::

   PASS  zs_ output_setup func ss: hand-off +314.501 ps, committed +314.501 ps, difference +0.000 ps, limit 0.010 ps
   PASS  s_axil_ input_hold func ff: hand-off +25.526 ps, committed +25.527 ps, difference -0.001 ps, limit 0.010 ps

The abstract, the three models and the GDS were written and read back as
before, and the skew schedule again lists no offset.

Bad inputs
==========

``make test-check-views`` passed. Its two new cases take the R11 func file
and make one group kinder by 10 ps. The zone sync output budget at 300 ps
in place of 310 ps moves no worst slack of the block, and only the group
line failed::

   FAIL  zs_ output_setup func ss: hand-off +324.501 ps, committed +314.501 ps, difference +10.000 ps, limit 0.010 ps

The pixel input minimum delay 10 ps larger failed at FF::

   FAIL  input_hold func ff: hand-off +16.216 ps, committed +6.216 ps, difference +10.000 ps, limit 0.010 ps
   FAIL  pix_ input_hold func ff: hand-off +16.216 ps, committed +6.216 ps, difference +10.000 ps, limit 0.010 ps

The release comparison would have passed the first case, since it compared
the worst setup of the block (+89.8 ps, inside the background unit) alone.

Not compared
============

Hold at SS, setup at FF and every check at TT are not compared. At those
corners the committed constraints count from the register nearest the mean
at that corner, and the hand-off files cannot follow, since they name one
register per clock. In R11 the port figures there differ by up to 0.68 ps
for hold at SS and by up to 3.2 ps for setup at FF (clk_core ports in func,
with at least 240 ps of slack), in either direction. The timing models are
written from the func file, so their minimum-delay arcs now count from the
SS register with the FF step. The models were read back for pins and size
only, as before. The sign-off command was not run, because neither the
layout nor the committed constraints changed.
