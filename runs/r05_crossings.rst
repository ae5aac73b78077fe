Crossings run 5: the placed top's crossings and structure
=========================================================

Sign-off's crossings and structure checks were run on the placed top
(``build/pitaya_erl/place.odb``, commit 29544b3 with the entries below) by a
temporary copy of ``signoff/pitaya_erl.toml`` whose database was the placed
one. The routed database they are meant for does not exist yet, so this is
a preview, not the sign-off result.

The first run listed 504 unlisted crossings in every mode. Most were paths
between ``clk`` and ``clk_axi``, which sign-off took as unrelated. The two
clocks come from one source at 2:1 with aligned edges, so the configuration
now declares them related and leaves those paths to timing. The rest were
the capture FIFO's Gray pointers, the dropped-pair count, the capture enable,
the FIFO words and the three raw resets. Each is now listed with its
scheme::

    PASS  structure    7 of 7 items passed, 20 s
    PASS  crossings    12 of 12 items passed, 25 s
            note: listed with a reason, and not verified: static/u_corr*.scan_out

The reset entry for ``rst_axi_n`` names only the two flops of its own
synchronizer, and the check passes, so the raw AXI reset reaches no register
that the core samples. That is the structural check for the review's row R5.
The partition scan outputs stay listed as static until the chains are
stitched.
