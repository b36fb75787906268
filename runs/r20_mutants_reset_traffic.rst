r20: mutants, first attempt: traffic through every reset
=========================================================

The mutant bar needs 26 of 30 mutants caught over all modules, and run r19
caught 24, with the same six survivors in every run since the bench was
complete (numbers are the sign-off command's draw):

====  ========================================================================
 2    ``best_two.reduced_close`` never reset
 7    ``stub_fifo.early_first[7]`` inverted on its hold path (phase 2 loads it)
 9    ``fe_rx`` of ``rowa1``: ``word_xparity`` inverted on its hold path
24    row B factor table read enable stuck at 1 during a ring write
29    ``mbist.pass`` never reset
32    ``best_two``: close branch taken without ``reduced_active``
====  ========================================================================

This attempt closed the bench's weak spots around resets and idle slots,
which the design, draw, seed and kept mutants leave as they are. The bench
now drives valid, non-empty words with good parity on all six ports through
every reset (``rst_n``, ``CORE_RESET``, ``XING_RESET`` and BIST) and checks
the idle word 0x008 at the pins from the first edge that samples ``rst_n``
low. Slots 86 and 87 after ``rst_n`` carry matches on all six ports that
would give stubs if accepted, and slot 88 a live word, so acceptance starts
at exactly slot 88. Idle slots and the empty words of traffic slots carry
random centroid and crossing parity bits with width 0. ``BIST_PASS`` and
``BIST_FAIL`` are read while the test runs, right after it, after the next
core reset and after a start during traffic, and each factor table entry
is read right after its write.

Result, ``signoff run --only lock,design,bench,coverage,mutants`` on the
new bench::

    PASS  bench        16 of 16 items passed, 29 s
    PASS  coverage     3 of 3 items passed, 41 s
    OPEN  mutants      1 of 2 items passed, 207 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)

The same 24 were caught and the same six survived. Coverage rose from
98.5% to 98.7% of branches (99.3% of lines).

The new ring reads found one place where the RTL and the specification
disagreed. During a crossing-domain reset the FIFO reader of the RTL
discards nothing and discards the aged stubs at the first output slot after
the release, where rule 8 of the specification had it discard by age at
every slot of the reset. ``STUBS_DISCARDED`` read 0x001B where the model
expected 0x000B after a counter clear written during the reset. No stale
stub leaves either way, because the reader's per-slot records lapse as the
slot counter runs on through the reset (finding S3). The RTL is frozen, so
rule 8 and the model now state what the RTL does, and ``reset_domains``
holds the domain for 257 and for 514 slots, just past the 512-slot wrap of
the slot number, with stubs waiting and ``STUBS_DISCARDED`` read during and
after each hold. A copy of the model that ages modulo 512 sends stale
stubs at the release in that case, so the check bites.

What could not be checked: the exact first accepted slot after
``CORE_RESET``, ``XING_RESET`` and BIST, because a ring write takes effect
up to 8 ring cycles late and the release slot is then known only within
about 15 slots. Live words go into the first slot that is certainly
accepted. For ``rst_n`` the slot is exact.
