Bench run 1: lags of partitions 1 to 3 four lags off
=====================================================

The first sign-off bench run on the integrated RTL (commit a1abd8a,
``signoff run signoff/pitaya_erl.toml --only design,bench``) failed four of
its eight runs. The workload run reported::

    ERROR: 1004530 ns case workload cluster 1 is 0x044a0128, expected 0x044a012c
    ERROR: 1117617 ns case workload response has 388 mismatching words

Cause
-----

A dump of the four lag memories at the start of the recursion showed lags 0
to 255 equal to the model and every lag from 256 up equal to the model's
lag k + 4. A trace of ``u_corr0`` showed the delay line reading the address
it was writing (``wa 4 ra 4``), where its reset value puts the read pointer
four addresses ahead. The partition's registers had never been reset. The
partitions sit behind clock gates whose enable registers reset to 0, so no
clock edge reached them during reset, and in the two-state simulation the
core reset synchronizer started low and gave no falling edge either. Silicon
resets them by level, but gate-level simulation from a random start has the
same exposure.

Fix
---

Every clock gate is held open while the core reset is asserted (its enable
register resets to 1), so every register behind a gate is clocked during
reset. Commit "Hold clock gates open during reset".

=========================  ============  ===========
Figure                     Before        After
=========================  ============  ===========
bench runs passing         4 of 8        8 of 8
workload response words    388 wrong     0 wrong
update_cycles (LANES 8)    137,653       137,650
step32_cycles              50            50
=========================  ============  ===========
