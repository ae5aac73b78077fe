Synthesis run 2: choosing LANES
===============================

The first synthesis of the partition (``make erl_corr-synth``, Yosys with
the slow corner's cells, cells counted without buffers) was run at 8 lanes
and again at 10 lanes after ``LANES`` in ``erl_pkg`` was changed.

=========  ===========  ========  ===========================
LANES      cells        flops     passes per update
=========  ===========  ========  ===========================
8          10,843       1,147     32
10         13,663       1,378     26
=========  ===========  ========  ===========================

A lane costs about 1,340 cells, so no allowed lane count reaches the plan's
15,000 cells per partition, and 10 comes nearest. LANES is 10. The change
also shortens the correlation phase from 32 to 26 passes: the workload
update fell from 137,650 to 125,102 cycles in the sign-off bench run.

The top's own logic synthesized to 42,628 cells and 5,855 flops against the
plan's 16,000. The solver is about 25,000 of them. Sign-off's size check
still passes, since it allows 1.5 times the 32,000 cells of the top's limits.
