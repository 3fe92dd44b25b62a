Release 1.2 function checks: the register port after a late configuration reset, and settings at a stop
=======================================================================================================

Release 1.2 mends two RTL faults of releases 1.0 and 1.1 and folds release 1.1's false-lock
indicator into the RTL. Each fault got a test first, and each test was run against the RTL before
the mend (put back in a scratch copy of the tree, then removed) and after it, at commits 22802b4
and cf232d9 on the sources of 2948cad.

Register port
-------------

Cause. The configuration side's request register fell only once ``cfg_ack`` had risen and
``cfg_req`` had fallen. A request register that powered up set, with ``cfg_req`` low and
``cfg_rst_n`` not yet asserted, therefore stayed set until the core's 64-cycle hold-off ended, and
the core served it with the unreset address and data. The mend clears the request register in
every cycle in which ``cfg_req`` is low, and lets ``cfg_ack`` rise only while both are high.

Tests. The bench cannot set a power-up state, so the ``resets`` run stands in for it with a
write that the port takes during a core reset and that the master withdraws before ``cfg_ack``,
with the configuration reset 0, 40, 100, 150 and 300 ns after the core reset ends, and every run
watches for a rise of ``cfg_ack`` while ``cfg_req`` is low. The own power-up run
(``tb/powerup.sh``, Icarus) sets the registers to the power-up state directly: request register
set for a write of 1 to CTRL or of 0xFF to TRACK_ENABLE, ``rst_n`` low for 8 core cycles, and
``cfg_rst_n`` low for 4 configuration cycles from 0 to 300 ns after ``rst_n`` rises, 62 cases.

Before the mend (``signoff run signoff/gtr_top.toml --only lock,design,bench -j 4``)::

    FAIL  bench        15 of 16 items passed, 90 s
            fail run/test=resets: BENCH FAIL: 29 checks failed, after: ERROR [resets] 24751000 ps, core cycle 26303: cfg_ack rose while cfg_req was low; ...
    ERROR [resets] 29151000 ps, core cycle 30979: a write of 00000001 to 00 withdrawn in a core reset, configuration reset 40 ns after it: CTRL: address 00 reads 00000001, expected 00000000 (mask ffffffff)
    ERROR [resets] 44479000 ps, core cycle 47268: a write of 000000ff to 02 withdrawn in a core reset, configuration reset 150 ns after it: setting 02 reads 000000ff, default ffffffff

and the power-up run::

    ERROR 100.000 ns: cfg_ack is 1 while cfg_req is low
    ERROR 340.000 ns: address 00 reads 00000001 after both resets, default 00000000
    request 00000001 to 00 at power-up, rst_n released at 7.528 ns, cfg_rst_n 150 ns later: 3 errors
    POWERUP FAIL: 52 of 62 cases

With the configuration reset 0 to 40 ns after ``rst_n`` rose every case passed; from 50 ns the
write landed, and from 70 ns ``cfg_ack`` also rose with ``cfg_req`` low (at 150 ns from 92 to
124 ns, four configuration cycles). The wider ``cfg_ack`` watch also failed the old port once in
the configuration resets during traffic and four times in the transfer-reset sweep, one edge after
``cfg_req`` had fallen. After the mend: bench 16 of 16 items, ``POWERUP PASS: 62 cases`` (about
47 s), and the top's coverage 100% of lines (757 of 757) and branches (247 of 247). The twelve
bench runs take 9.1 s together (6.6 s before).

Averaging shift at a stop
-------------------------

Cause. The reliability estimator registered ``(avg << A) - avg`` at the edge into P8 and shifted
the sum right by ``A`` at the edge into P9, so a sample that waited in P8 while ``A`` changed was
averaged with two shifts. The mend holds the old average at P8 and forms
``avg + ((e2 - avg) >>> A)`` at the edge into P9.

Tests. The case model now takes each setting written at a stop at the stage where it acts, and a
stop reloads the global loop as the RTL does. Every earlier case is written again byte for byte.
``average_stop`` has four stops that write RELIABILITY 0x56, 0x54, 0x50 and 0x54, each with a
sample of track 1 of tile 0 that is not held waiting in P8; ``settings_stop`` changes and
restores SLICE_LEVEL, THRESHOLD, WS, TRACK_LOOP and COAST at ten stops. The generator checks
that the waiting samples are not held and that a setting taken one edge early or late changes the
words.

Before the mend::

    FAIL  bench        15 of 16 items passed, 87 s
    ERROR [average_stop] 10051000 ps, core cycle 10681: stream 1 word 233 (track 1) at stimulus cycle 1454:
      got      0f03603f08ac6b5b (flags 0/0, samples -165 -230 138 252 -160 -64)
      expected 0f03603f08ac635b (flags 0/0, samples -165 -232 138 252 -160 -64)

902 checks failed, all in ``average_stop``; streams 2 to 7 failed at the same word and stream 0
at word 234, where the model predicts the first difference. Six copies of the mended RTL, each
with one setting taken at another edge, were run once each against the same bench:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``average_stop``
     - ``settings_stop``
     - first failing word
   * - average update split over P8 and P9 (releases 1.0 and 1.1)
     - FAIL (902 checks)
     - PASS
     - stream 1, word 233
   * - slicer level held at the accept
     - PASS
     - FAIL
     - stream 6, word 94
   * - slicer error at P8 with the level of that edge
     - PASS
     - FAIL
     - stream 7, word 90
   * - band floor held at the accept
     - PASS
     - FAIL
     - stream 2, word 132
   * - WS and THRESHOLD held at the accept
     - PASS
     - FAIL
     - stream 2, word 240
   * - coast window ends held at the accept
     - PASS
     - FAIL
     - stream 6, word 720
   * - KP and KI held at the accept
     - PASS
     - FAIL
     - stream 2, word 560
   * - mended RTL
     - PASS
     - PASS
     -

Every other run passed with each copy. After the mend, the tile's function checks
(``signoff run signoff/gtr_tile.toml --only lock,design,bench,mutants,coverage -j 4``, 5 min
34 s) gave mutants 30 of 30 and 18 of 20, with survivors 94 and 107, the detector's and the
filter's reset mutants that ``make formal`` proves, and coverage 100% of lines (433 of 433) and
branches (144 of 144). ``python3 model/check_model.py`` passes. The twelve runs take 9.7 s.

Not checked here: an ``A`` change taken one edge early or late alone does not show in
``average_stop``'s words, because with a clean signal ``e2`` is close to the average; that case is
held to the split update instead. Gate-level simulation and the top's mutants run in the sign-off
run of release 1.2.
