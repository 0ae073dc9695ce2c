.. ============================================================
.. README.rst    Runs of the Swiftlet-DPE flow
.. ============================================================

======================
Swiftlet-DPE run table
======================

Every run that decided something is listed below, failed ones too. Slacks
are in ps at SS for setup and at FF for hold, with ideal clocks before the
clock tree. Overflow is in global-route tracks, and area is standard-cell
area in um2. A dash marks a figure that the stage does not give.

.. table:: Table 1. Runs

   ====  =======  ==============  ========  =======  =====  ========  =====  ======  ============================
   Run   Commit   Stage reached   WNS       TNS      Hold   Overflow  DRC    Area    Record
   ====  =======  ==============  ========  =======  =====  ========  =====  ======  ============================
   R01   aad8c3c  synthesis       -29.3     -419     -      -         -      23,937  r01_first_synthesis.rst
   R02   aad8c3c  synthesis       -32.7     -169     -      -         -      -       r01_first_synthesis.rst
   R03   (a)      placement       -1904     -20,750  -14.5  0         -      25,534  r02_first_placement.rst
   R04   25b0fce  placement       +64.2     0        -14.5  0         -      25,637  r02_first_placement.rst
   R05   865d8c0  synthesis       -         -        -      -         -      -       r03_cordic_precision.rst
   R06   1bddb1e  placement       +59.6     0        -14.8  0         -      25,807  r03_cordic_precision.rst
   R07   a983399  final (GDS)     +46.1     0        +3.3   0         0      26,625  r04_first_full_pass.rst
   S01   a983399  sign-off        +53.2     0        +4.1   0         0      -       r04_first_full_pass.rst
   R08   93da2d4  final (GDS)     +77.7     0        +5.1   0         0      26,429  r05_second_full_pass.rst
   S02   93da2d4  sign-off        +77.6     0        +3.8   0         0      -       r05_second_full_pass.rst
   S03   9c165f1  sign-off        +77.6     0        +3.8   0         0      -       r09_signoff_pass.rst
   R09   f7fc2c3  ECO to GDS      +81.1     0        +5.1   -         0      -       r08_eco_tready_buffer.rst
   R10   6df6267  ECO to GDS      +89.7     0        +5.1   0         0      26,446  r06_scan_enable_timing.rst
   S04   6df6267  sign-off        +93.6     0        +3.9   0         0      -       r06_scan_enable_timing.rst
   S05   4e4827d  sign-off        +93.6     0        +3.9   0         0      26,446  r10_release.rst
   S06   4e4827d  release bars    +93.6     0        +3.9   0         0      -       r10_release.rst
   R11   cb8477e  hand-off views  +89.8     0        +5.1   -         -      -       r11_hand_off_ports.rst
   R12   d98dabc  1.1 ECO to GDS  +89.7     0        +5.0   0         0      26,449  r12_saturated_range_eco.rst
   S07   98b99ac  1.1 sign-off    +93.6     0        +3.9   0         0      -       r12_saturated_range_eco.rst
   R13   7ed1d00  1.0 rebuild     +89.7     0        +5.1   0         0      26,446  r13_content_stamps.rst
   S08   203c714  1.1 sign-off    +93.6     0        +3.9   0         0      -       r12_saturated_range_eco.rst
   S09   5fbf471  sign-off        +93.6     0        +3.9   0         0      26,446  r14_release_1_1.rst
   S10   5fbf471  1.1 sign-off    +93.6     0        +3.9   0         0      26,449  r14_release_1_1.rst
   S11   5fbf471  1.1 release     +93.6     0        +3.9   0         0      -       r14_release_1_1.rst
   R15   (b)      1.1 at 0.8 ns   +3.6      0        +5.0   -         -      -       r15_grade_plan.rst
   R16   (b)      1.2 to GDS      +61.1     0        +5.1   0         0      26,638  r16_grade_first_build.rst
   S12   (b)      1.2 sign-off    +66.4     0        +1.7   0         0      -       r16_grade_first_build.rst
   S13   c8503a4  sign-off        +93.6     0        +3.9   0         0      26,446  r17_release_1_2.rst
   S14   c8503a4  1.1 sign-off    +93.6     0        +3.9   0         0      26,449  r17_release_1_2.rst
   S15   c8503a4  1.2 sign-off    +66.4     0        +1.7   0         0      26,638  r17_release_1_2.rst
   S16   c8503a4  1.2 release     +66.4     0        +1.7   0         0      -       r17_release_1_2.rst
   R18   e89d25c  1.1 read cycle  -         -        -      -         -      -       r18_read_cycle.rst
   R19   (c)      1.2.1 bench     -         -        -      -         -      -       r19_release_1_2_1.rst
   S17   2ef8e52  sign-off        +93.6     0        +3.9   0         0      26,446  r19_release_1_2_1.rst
   S18   2ef8e52  1.1 sign-off    +93.6     0        +3.9   0         0      26,449  r19_release_1_2_1.rst
   S19   2ef8e52  1.2 release     +66.4     0        +1.7   0         0      26,638  r19_release_1_2_1.rst
   R20   2698749  1.3 placement   +57.9     0        -14.6  -         -      25,906  r20_spare_placement.rst
   R21   91f165e  parasitics      -         -        -      -         -      -       r21_parasitics.rst
   S20   c9e6d4b  1.3 sign-off    +98.8     0        +11.3  0         0      -       r22_hold_margin.rst
   R22   2698749  1.3 hold        +73.2     0        +14.1  -         0      26,955  r22_hold_margin.rst
   S21   2698749  1.3 sign-off    +73.2     0        +14.1  0         0      26,955  r22_hold_margin.rst
   S22   97e7d67  1.3 release     +73.2     0        +14.1  0         0      26,955  r23_release_1_3.rst
   S23   97e7d67  sign-off        +93.6     0        +3.9   0         0      26,446  r23_release_1_3.rst
   S24   97e7d67  1.1 sign-off    +93.6     0        +3.9   0         0      26,449  r23_release_1_3.rst
   S25   97e7d67  1.2 sign-off    +66.4     0        +1.7   0         0      26,638  r23_release_1_3.rst
   S26   97e7d67  1.2 sign-off    +66.4     0        +1.7   0         0      26,638  r23_release_1_3.rst
   R24   7ac31a9  1.4 change      +68.7     0        +14.1  0         0      26,955  r24_metal_change.rst
   R25   2dd8511  1.4 paths       +223.2    0        +25.6  -         -      -       r25_change_timing.rst
   S27   9d19bde  1.4 sign-off    +73.2     0        +14.1  0         0      26,955  r24_metal_change.rst
   S28   9d19bde  1.4 release     +73.2     0        +14.1  0         0      26,955  r26_release_1_4.rst
   S29   9d19bde  1.3 sign-off    +73.2     0        +14.1  0         0      26,955  r26_release_1_4.rst
   S30   9d19bde  sign-off        +93.6     0        +3.9   0         0      26,446  r26_release_1_4.rst
   S31   9d19bde  1.1 sign-off    +93.6     0        +3.9   0         0      26,449  r26_release_1_4.rst
   S32   9d19bde  1.2 sign-off    +66.4     0        +1.7   0         0      26,638  r26_release_1_4.rst
   R26   c3ee41e  1.5 to GDS      +97.6     0        +14.1  -         0      -       r27_hold_margin_1_5.rst
   R27   c3ee41e  1.5 hold cells  -         -        -      -         -      -       r27_hold_margin_1_5.rst
   R28   (d)      1.5 to GDS      -         -        -      -         0      -       r27_hold_margin_1_5.rst
   R29   (e)      1.3 reorder     -         -        -      -         -      -       r28_scan_reorder.rst
   R30   (d)      1.5 to GDS      -         -        -      -         0      -       r28_scan_reorder.rst
   R31   2819af0  1.3 recovery    +65.1     0        -      -         -      -       r29_leakage_recovery.rst
   R32   455ac4f  1.5 to GDS      +65.0     0        +10.5  -         0      -       r29_leakage_recovery.rst
   S33   455ac4f  1.5 sign-off    +65.0     0        +10.5  0         0      26,345  r29_leakage_recovery.rst
   S34   3d68f26  1.5 release     +65.0     0        +10.5  0         0      26,345  r30_release_1_5.rst
   S35   3d68f26  1.4 sign-off    +73.2     0        +14.1  0         0      26,955  r30_release_1_5.rst
   S36   3d68f26  1.3 sign-off    +73.2     0        +14.1  0         0      26,955  r30_release_1_5.rst
   S37   3d68f26  1.0 sign-off    +93.6     0        +3.9   0         0      26,446  r30_release_1_5.rst
   S38   3d68f26  1.1 sign-off    +93.6     0        +3.9   0         0      26,449  r30_release_1_5.rst
   S39   3d68f26  1.2 sign-off    +66.4     0        +1.7   0         0      26,638  r30_release_1_5.rst
   R33   632d855  1.5 to GDS      +65.0     0        +10.5  -         0      -       r31_document_checks.rst
   S40   632d855  power, IR       -         -        -      -         -      -       r31_document_checks.rst
   ====  =======  ==============  ========  =======  =====  ========  =====  ======  ============================

R02 is the same synthesis at CORDIC_ITERATIONS = 18. R18 timed the SRAM
read cycles of the 1.1 layout only (least read slack +245.5 ps at SS). R19
is the set of bench runs of release 1.2.1 on the RTL and on the netlists
of S13 to S15, made while the bench was written, and S19 is the grade's
sign-off with the release bars, run by ``make signoff``. From R07 on, slacks
are with propagated clocks and extracted parasitics. S runs are whole runs of
the sign-off command; their DRC column counts markers beyond the stock ones. Synthesis slacks are the
tool's estimate before buffering, with wires estimated by fanout.

(a) R03 ran on the flow scripts and constraints as they stood before their
first commit, 25b0fce, which carries the fix that R03 called for.

R09 and R10 are ECO runs on the routed database (eco/). R10 is the layout
rebuilt once shift mode timed scan_en, with the ECO re-derived on it (record
r08 and r06). S03 is the first run to print SIGNOFF PASS. S04 failed only
its record check, because the timed endpoints rose with the SE pins. S05 is
``make signoff`` of release 1.0 from a clean checkout, and S06 the sign-off
command with --release on the same build; runs/paths holds S05's worst
paths.

R11 is the hand-off views of S05's build, written again once the port
budgets named one reference register per clock; its slacks are those of
the hand-off timing sessions. R12 is the release 1.1 change on the final
database of 1.0 (``make final RELEASE=1.1``), and S07 and S08 the sign-off
command on it, S07 before the model and bench patches of 1.1 were
committed, so that its bench, coverage, mutants, gate simulation and faults
checks failed. R13 rebuilt the 1.0 layout from the clock tree after a
constraint changed and was restored, and reproduced it byte for byte.

S09 and S10 are ``make signoff`` from a clean checkout of commit 5fbf471,
which signed off release 1.0 and then release 1.1 on its layout, and S11
the sign-off command with --release on the 1.1 configuration and the same
build; runs/paths_1_1 holds S10's worst paths and those through the new
cells.

(b) R15 ran on the scripts and constraints committed in adb0fc7, and R16
and S12 on those committed up to f4975fa, before each was committed. The
grade's final DEF of R16 (sha256 819c899885c2) was built again from the
committed files and came out the same, as it did in S15.

(c) R19 ran on the bench between commits 12dfed9 and e7eba57.

R15 timed the final layout of 1.1 with the constraints of the 1.25 GHz
grade, by path class (runs/grade_1250). R16 is the grade's layout from
synthesis with the pins of 1.0, and S12 the sign-off command on it, whose
exceptions check failed while the grade was a mode variable. S13 to S15
are ``make signoff`` from a clean checkout of commit c8503a4, which signed
off 1.0, 1.1 and the grade in turn, and S16 the sign-off command with
--release on the grade's configuration and the same build; runs/paths_1_2
holds S15's worst paths.

R20 placed the spare groups of release 1.3, R21 traced the flow's extra
capacitance against sign-off's extraction, and R22 set 1.3's hold margin
from the gap between the flow and sign-off, endpoint by endpoint, with the
hold paths by class before and after. S20 is the sign-off command on the
first 1.3 layout (router's extraction), which failed only its record
check, since the configuration had no row yet, and S21 the run with
--record on the final 1.3 layout (OpenRCX extraction, final DEF sha256
d702e162ba62), which printed SIGNOFF PASS. S22 to S25 are ``make
signoff`` from a clean checkout of commit 97e7d67, which built all four
layouts and signed off 1.3 with the release bars, 1.0, 1.1 and the grade
in turn. S25, the grade's, failed its faults check when the disk filled,
and S26 is the same command run again on the same build.

R24 made release 1.4's change on the 1.3 final database with seven spare
cells, routed the 17 touched nets alone and proved the final netlist (its
WNS and hold are the flow's over the whole block), and R25 timed the
changed paths on the 1.3 and 1.4 layouts (its WNS is the worst changed
setup path, its hold the worst changed hold path at FF). S27 is the
sign-off command with --record on the 1.4 build of commit 9d19bde (final
DEF sha256 e13d9824ff91), which printed SIGNOFF PASS. S28 to S32 are ``make
signoff`` from a clean checkout of commit 9d19bde, which built all five
layouts and signed off 1.4 with the release bars, 1.3, 1.0, 1.1 and the
grade in turn.

R26 to R32 are the builds and trials of release 1.5, and S33 is the
sign-off command with --record on R32's build (final DEF sha256
c5807d376968), which printed SIGNOFF PASS. S34 to S39 are ``make signoff``
from a clean checkout of commit 3d68f26 (brought to 017254f during S34,
documents and records alone changed), which built all six layouts and
signed off 1.5 with the release bars, 1.4, 1.3, 1.0, 1.1 and the grade in
turn. R26 is the first 1.5
layout (14 ps margin, HB4xp67 alone, no reorder), and its WNS and hold are
those of the sign-off command's slack check alone on it. R27 repaired hold
alone on R26's tree database with each choice of hold cells, and R28
built the layout again with the four HB cells at 11 ps. R29 tried three
band heights of the scan reorder on the tree database of release 1.3, and
R30 built release 1.5 with the reorder at 10.5 ps and without the leakage
recovery. R31 tried the recovery on the routed database of release 1.3
(its WNS is setup at SS after the swaps), and R32 is the final build of
release 1.5 with the second route session and the recovery stage (final
DEF sha256 c5807d376968), whose WNS and hold are those of the change
stage's timing. Their area column is left empty, because their records
give the standard-cell area of the project's hold-buffer check instead.

R33 rebuilt release 1.5 from an empty build folder (final DEF sha256
c5807d376968, as R32), and S40 ran only the power and IR checks of the
sign-off command on it, for the power-grid figures of the specification,
Section 11.3 (12.71 mV on VDD, 12.93 mV on VSS).

Run records r31 and r32 also hold directed simulator probes of the 1.5
sources, whose results decided the port rules that the interface states.
They ran no synthesis, layout or sign-off stage and have no row in Table 1.

(d) R28 ran on commit ed670f5 and R30 on commit 59bd699,
each with its settings on the command line where they differ from the
commit.

(e) R29 ran the reorder of flow/scan_reorder.tcl on the tree database of
release 1.3 with three band heights, of which commit bc9390e keeps 40 um.

runs/signoff.csv holds the main figures of S04's layout, written by the
sign-off command's --record option from its slack, constrained and
exceptions groups; the other figures were last written by S02 and stayed
within their tolerance. Its rows for swiftlet_dpe_sat_range were written by
S08, and those for swiftlet_dpe_1250 by S12, with its exceptions figures
written again by a partial run once the grade came from the environment.
Its rows for swiftlet_dpe_spare were written by S21, and those for
swiftlet_dpe_sat_amp by S27.
Later runs are compared with it.
