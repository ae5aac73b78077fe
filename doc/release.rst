Pitaya-ERL release 1.0
======================

Release 1.0 is the echo reflection locator ``pitaya_erl`` in IHP SG13G2 at
140 MHz: a top level of 2,845.44 x 1,973.16 um holding four copies of the
hardened correlator partition ``erl_corr`` (686.4 x 1,028.16 um), with 14
SRAM macros in all. You take it as the GDS, LEF, Liberty, netlist, SPEF and
SDC that ``make handoff`` writes (see the integration notes,
``doc/integration.rst``).

Release
-------

=========================  =====================================================================
Item                       Value
=========================  =====================================================================
Commit                     tag ``v1.0``, the commit that adds this document. The release runs ran at 5994f46, and the commits since change only documents, run records, ``runs/signoff.csv`` and the picture
Partition layout           run 15a (``runs/r15_outline_tree_reset.rst``)
Top layout                 run 17 (``runs/r17_leaf_buffers.rst``): run 16's routed top, ECO of run 17a
Partition release run      run 17d, ``signoff run -j 4 signoff/erl_corr.toml --release``: SIGNOFF PASS, 30 checks
Top release run            run 17g, ``signoff run -j 10 signoff/pitaya_erl.toml --release``: SIGNOFF PASS, 31 checks
Open items                 none in ``signoff/pending`` at the release; since run 19a, the two antenna rows below (Known limits)
=========================  =====================================================================

Figures
-------

Each figure comes from the release run of its level.

===============================  ==========================  ==========================  ====================
Figure                           ``pitaya_erl`` (run 17g)    ``erl_corr`` (run 17d)      Limit
===============================  ==========================  ==========================  ====================
die                              2,845.44 x 1,973.16 um      686.4 x 1,028.16 um         5,630,000 and 707,500 um2
setup slack                      +0.118 ns                   +0.204 ns                   not negative
hold slack                       +0.035 ns                   +0.027 ns                   not negative
cell area                        855,138 um2                 243,373 um2
wire length                      3,373,480 um                624,455 um
power, typical corner            193.2 mW                    29.28 mW
static IR drop, VDD and VSS      0.743%, 0.632%              0.037%, 0.039%              0.96% and 0.64%
mutants caught, all and control  90.0%, 85.0%                86.7%, 85.0%                85% and 70%
lines and branches covered       98.7%, 97.6%                98.8%, 97.9%                90%
update latency                   127,055 cycles              127,055 cycles              170,000
recursion step at order 32       51 cycles                   51 cycles                   58
===============================  ==========================  ==========================  ====================

The project's own checks on the released top, with their runs: scan shift
through all 32 chains, the four-state reset and memory BIST on all 14
macros with 4 of 4 forced faults caught (run 17b); flat timing across both
levels, setup +0.114 ns and hold +0.019 ns (run 17b); decap 8.81% and spare
groups 2.35% of cell area (run 17b); idle power 5.55% of full load (run
17f). ``make handoff`` wrote and checked the views of both levels from
checkout a87329c (run 17e).

How the layouts were built
--------------------------

The layouts were built by ``make`` stage by stage over runs 15 to 17, each
stage from the committed flow of its run. Where a change of the flow left a
stage's work as it was (a setting that only another level reads, or a step
that only a later stage runs), that stage was not run again, and its stamp
was brought forward by hand. Each run's record names those stages.
``make signoff`` from a clean checkout, which rebuilds both levels from
synthesis, had not finished when this release was marked. Run 18, that
command in a fresh clone, rebuilt the partition through its filled GDS and
the top through its global route, each output with the same sha256 as in
the released build (``runs/r18_clean_checkout.rst``). CI (``bash .ci/run``)
runs the bench, mutants, the partition's flow to placement and the early
sign-off of both levels on every commit.

Known limits
------------

- Antennas: a stricter copy of the kit's antenna deck, which counts a
  gate's driver only from the layer at which it joins the gate, marks 9
  inputs of the partition's two-port memory at cumulative ratios of 220.1
  to 265.6 and 4 gates of the top's own cells at 200.5 to 209.3, against
  the rule's 200 (run 19a, after the release). Sign-off's antenna check and
  the kit's deck pass both levels. The item is open in ``signoff/pending``,
  with ``make strict-antenna-<level>`` standing in for sign-off; a diode
  beside each memory input cleared the partition's 9 in trial 19b.

- The top's closing global route keeps 26 overflowing edges, within the
  level's limit of 40 (run 16d). The detailed route ended with 0 violations.
- Placement of the top misses its target of +0.15 ns of setup with the tree's
  margin (-0.050 ns, run 16c). The routed top met setup with +0.118 ns.
- Hold at the top's fast corner is +0.035 ns on a shift path between two
  capture buffers (run 17b), the smallest margin in the release.
- Seven mutants survive at each level within the bars; ``tb/README.md``
  gives the reason for each.
- IR drop and power are static and typical-corner figures from sign-off,
  and the partitions count at the top with the power of their own run.
