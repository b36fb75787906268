r21: mutants, second attempt: stimulus aimed at each survivor
=============================================================

From a reading of where each survivor of r20 could show, stimulus within
the specification was added for each:

========  ====================================================================
Survivor  Stimulus
========  ====================================================================
2, 32     ``CORE_RESET``, ``XING_RESET`` and ``BIST_START`` in mid-traffic
          with stubs waiting in the FIFO, released at each relation to the
          traffic that the ring allows
7         the same resets with the FIFO holding entries of several slots,
          and the crossing-domain holds of 257 and 514 slots
9         crossing parity and centroid varied on every port in every slot,
          empty words included
24        ring writes of row B's table (index 128) and row A's (index 127)
          while seeds are searched, then the four row B entries that the
          seeds use rewritten at different ring phases and used by later
          searches, each read back right after its write
29        ``BIST_PASS`` and ``BIST_FAIL`` read during, right after and long
          after the test, across a core reset
========  ====================================================================

Result, the same command as r20::

    PASS  bench        16 of 16 items passed, 29 s
    PASS  coverage     3 of 3 items passed, 30 s
    OPEN  mutants      1 of 2 items passed, 207 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)

No survivor was caught. Reading the RTL against the stimulus gives the
reason for each:

- 9: ``seed_queue`` and ``top_writer`` take ``word_xparity`` at the core
  edge after the capture edge, three core cycles before the crossing edge
  at which the mutant inverts it. Only test mode, where every domain runs
  on ``clk_core``, moves that relation, and the specification gives no
  function in test mode.
- 7: ``early_first`` is loaded in phase 2 and used at the next edge, before
  the mutant can invert it. The core phase runs from ``rst_n`` alone, and
  every domain reset is released at a slot boundary.
- 2 and 32: ``token_close`` is set only with ``token_active``, through five
  stages with one reset, so ``reduced_close`` is never high without
  ``reduced_active``.
- 29: ``pass`` is cleared in every cycle in which the march does not run,
  and the march starts only many cycles after a reset.
- 24: the write-through changes only the table output after a ring write.
  Every search and every ring read makes its own read first, and the
  register file takes no data on a write.

Six hand-made copies of the RTL with these mutations all passed the
bench, which agrees.
