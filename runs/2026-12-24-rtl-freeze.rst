RTL freeze and the frozen outline
=================================

The RTL is frozen at commit df9b998, the last commit that changed rtl/. Every later change to rtl/ names
its reason (a report, a review finding or a failing test) in its commit message. The bench, the models
and the documents are not frozen.

Two candidate changes were weighed before the freeze and not made. A two-gear LMS step for the crowded
canceller case (three tones four bins apart with two cancellers) was modelled and does not reach the
test's -50 dB limit: the tone at 60.5 bins stays near -41 dB because a line of the three-level reference
(harmonic 145, 41.9 dB below the fundamental) falls exactly on the free tone at 68.5 bins, and the slower
gear lost 10 to 20 dB in the depth table. The model meets the case only with a multiplying correlator and
lead compensation, about 1,900 more cells for each canceller, which the size budget does not allow. The
histogram increment, which missed setup by 0.246 ns on the first routed pass at the slow corner with
maximum RC, is left to the layout: repair after the tree now aims 0.15 ns above zero and the ECO repairs
against sign-off's own extraction.

The freeze netlist (ORFS synthesis, make synth, unchanged since commit 913d49e) and the outline derived
from it:

.. code-block:: text

   logic cells, buffers and ties aside     32684
   logic cell area                        487676 um2
   flops                                    4647
   cell area after scan replacement      564512 um2 (4647 flops)
   macro area                            484043 um2
   core derived at 56%               1619.52 x 1156.68 um
   die                                1639.68 x 1179.36 um

The core needs (564,512 + 484,043) / 0.56 = 1,872,420 um2. At 1.4:1 that is 1,156.5 um high, rounded up to
306 rows of 3.78 um (1,156.68 um), and 1,619.35 um wide, rounded up to 3,374 sites of 0.48 um
(1,619.52 um). The flow settings now hold this core as frozen_core, and the floorplan stage stops with
an error if a netlist ever needs more. Coverage joins the CI target at the freeze.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Commit
     - Change and reason
     - Effect on the netlist
   * - a302661
     - The register file registers the bridge's held address and write flag before the decode. Reason: the
       sign-off slack report of the first routed pass, where the read path from the held address missed the
       5.0 ns crossing bound by 0.49 ns.
     - 32,708 logic cells (488,235 um2) and 4,660 flops; 565,275 um2 after scan replacement, 56.02% of the
       frozen core, which stays at 1,619.52 x 1,156.68 um
   * - 6717878
     - The canceller's correlator multiplies e by the NCO table values in place of the three-level reference,
       and the regenerator takes lead weights four updates ahead. Reason: the failing bench run
       canceller_crowded (-41.1 dB against -50 dB, the free tone 1.33 dB over its level against 0.2 dB).
     - 38,655 logic cells, 59.5% of the frozen core
   * - 884e478
     - C1 registers the four products and C2 sums them. Reason: the global-route timing report of the third
       pass, where the multiply and its sum into C1 missed by 0.97 ns.
     - 38,471 logic cells, 59.8% of the frozen core
   * - 38d92c0
     - C1 holds each correlation as a sum and a carry from a full-adder reduction of its partial products,
       and C2 adds the two. Reason: sign-off's extraction after the second ECO round of the third pass, where
       a C1 product path missed by 0.36 ns.
     - 39,615 logic cells (558,122 um2) and 4,924 flops; 638,877 um2 after scan replacement, 59.9% of the
       frozen core
   * - 23f1164
     - The canceller's frequency loop aligns its four window sums by up to five bits before the multiply,
       and raises cross by a half, a quarter or an eighth of itself by the band of the normalized dot.
       Reason: the model's crowded case with 64.5 and 68.5 bins assigned and 60.5 free, -48.5 dB against the
       -50 dB of canceller_crowded (-47.5 dB at worst over eight seeds of the three rows of the model's
       report), and the second order that canceller_crowded runs since 6ce649d. That bench order passes on the
       RTL before the change as well (-59.7 and -56.8 dB), because the monitor starts both cancellers on
       their tones' own words there.
     - 39,923 logic cells (564,678 um2) and 4,966 flops; 646,144 um2 after scan replacement, 60.3% of the
       frozen core (unit synthesis of one canceller 7,688 cells and 669 flops, was 7,330 and 648)

The outline stays at 1,619.52 x 1,156.68 um. The floorplan stage first stopped above 58% of the frozen core,
stopped above 60% from commit 6717878, whose correlator took the netlist past 58%, and stops above 61% since
commit d5a8b86, for the frequency loop's alignment.
