Pitaya-ERL release 1.0.1
========================

Release 1.0.1 is the echo reflection locator ``pitaya_erl`` in IHP SG13G2
at 140 MHz: a top level of 2,845.44 x 1,973.16 um holding four copies of
the hardened correlator partition ``erl_corr`` (686.4 x 1,028.16 um), with
14 SRAM macros in all. You take it as the GDS, LEF, Liberty, netlist, SPEF
and SDC that ``make handoff`` writes (see the integration notes,
``doc/integration.rst``).

Release 1.0.1 is release 1.0 as ``make signoff`` builds it from a clean
checkout (run 18). The RTL, constraints, flow and partition layout are
those of 1.0, bit for bit. The top's layout is equal to 1.0's up to its
routed database; its ECO placed about 40 cells a little differently, since
that step's legalization does not repeat exactly (``runs/r18_clean_checkout.rst``).
Release 1.0 (tag ``v1.0``) is replaced: its top's ECO cannot be rebuilt
bit for bit from the committed files.

Release
-------

=========================  =====================================================================
Item                       Value
=========================  =====================================================================
Commit                     tag ``v1.0.1``, the commit that adds this text. The layouts were built by ``make THREADS=8 signoff`` at a87329c (run 18), which carries the same flow; the release runs ran at 1d66369, whose changes since a87329c are the stricter antenna check, its two rows in ``signoff/pending``, ``Makefile`` stamps for the stream and fill steps, and documents
Layouts                    run 18 (``runs/r18_clean_checkout.rst``): partition equal to run 15a's, top equal to run 16's up to its route stage, then run 18's ECO
``make signoff``           run 18: SIGNOFF PASS at both levels (28 and 29 checks, ``--record``; ``lock`` not applicable in the clone, which has no lock to compare), and the project's own checks on its layouts, which pass (see below)
Partition release run      run 18r, ``signoff run -j 4 signoff/erl_corr.toml --release``: SIGNOFF PASS, 30 checks
Top release run            run 18s, ``signoff run -j 5 signoff/pitaya_erl.toml --release``: SIGNOFF PASS, 31 checks
Open items                 two rows in ``signoff/pending``, both for antennas that sign-off cannot see (see the known limits)
=========================  =====================================================================

Figures
-------

Each figure comes from the release run of its level.

===============================  ==========================  ==========================  ====================
Figure                           ``pitaya_erl`` (run 18s)    ``erl_corr`` (run 18r)      Limit
===============================  ==========================  ==========================  ====================
die                              2,845.44 x 1,973.16 um      686.4 x 1,028.16 um         5,630,000 and 707,500 um2
setup slack                      +0.118 ns                   +0.204 ns                   not negative
hold slack                       +0.037 ns                   +0.027 ns                   not negative
cell area                        855,127 um2                 243,373 um2
wire length                      3,374,221 um                624,455 um
power, typical corner            193.2 mW                    29.28 mW
static IR drop, VDD and VSS      0.743%, 0.632%              0.037%, 0.039%              0.96% and 0.64%
clock port skew, slow corner     0.351, 0.009, 0.258 ns      0.146 ns                    0.5 ns
mutants caught, all and control  90.0%, 85.0%                86.7%, 85.0%                85% and 70%
lines and branches covered       98.7%, 97.6%                98.8%, 97.9%                90%
update latency                   127,055 cycles              127,055 cycles              170,000
recursion step at order 32       51 cycles                   51 cycles                   58
===============================  ==========================  ==========================  ====================

The top's port skew is given for ``clk``, ``clk_axi`` and ``clk_cap``.

The project's own checks on run 18's layouts (``runs/r18_clean_checkout.rst``):
scan shift through the partition's 4 chains and the top's 32; the
four-state reset, 13 control outputs known; memory BIST on all 14 macros,
with 4 of 4 forced faults caught; flat timing across both levels in 9 modes
and corners, setup +0.114 ns and hold +0.019 ns; decap 9.00% and 8.90%,
spare groups 2.15% and 2.35% of cell area; the partition at 54.22%
utilization; idle power 5.55% of full load. ``make handoff`` wrote and checked the
views of both levels from run 18's databases, GDS sha256 b9fc3d948a8e
(top) and 839bd3836d2c (partition). The stricter antenna check fails on
both levels (see the known limits).

How the layouts were built
--------------------------

Run 18 is one ``make THREADS=8 signoff`` in a fresh clone of a87329c, with
``build`` a link to an empty folder. It ran in two parts, since the first was
stopped during the top's detailed route; the same command in
the same clone went on from the last complete stage. No stamp was written by
hand. Every output up to the top's routed database has the sha256 of the
build that runs 15 to 17 made stage by stage. The top's ECO does not
repeat exactly: a second run of its first round on the same inputs placed
the same cells with a different wire length (``runs/r18_clean_checkout.rst``).

Release 1.0 (tag ``v1.0``, on run 17's layouts, release runs 17d and 17g)
is replaced by this one. CI (``bash .ci/run``) runs the bench, mutants, the
partition's flow to placement and the early sign-off of both levels on every
commit.

Known limits
------------

- Antennas: a stricter copy of the kit's antenna deck, which counts a
  gate's driver only from the layer at which it joins the gate, marks 9
  inputs of the partition's two-port memory at cumulative ratios of 220.1
  to 265.6 and 4 gates of the top's own cells at 200.5 to 209.3, against
  the rule's 200 (run 19a; the same on run 18's top). Sign-off's antenna check and
  the kit's deck pass both levels. The item is open in ``signoff/pending``,
  with ``make strict-antenna-<level>`` standing in for sign-off; a diode
  beside each memory input cleared the partition's 9 in trial 19b.

- The top's closing global route keeps 26 overflowing edges, within the
  level's limit of 40 (run 16d). The detailed route ended with 0 violations.
- Placement of the top misses its target of +0.15 ns of setup with the tree's
  margin (-0.050 ns, run 16c). The routed top met setup with +0.118 ns.
- Hold at the top's fast corner is +0.037 ns in shift mode (run 18s), the
  smallest margin in the release; on run 17's top it was +0.035 ns, on a
  shift path between two capture buffers (run 17b).
- Seven mutants survive at each level within the bars; ``tb/README.md``
  gives the reason for each.
- IR drop and power are static and typical-corner figures from sign-off,
  and the partitions count at the top with the power of their own run.
