Run L1: latency bench on commit 218ee35
=======================================

The interface page's bound on the end-of-dwell drain,
2 x (``REF`` + ``GUARD`` + 1) + 32 cycles plus the write-back of the last
stretch and the plot former's latency, does not hold at ``LANES`` = 2, where
the lanes drain at four cycles a cell, and it left two parts unquantified.
The page's flush, soft clear and register latencies had no figure either.
The bounds were counted from the RTL of release 2.4 (the plan's Waits of
the video input) and written into the page in commit 584222b. Run L1 then
checked them through the ports with the new latency testbench
(``make latency-bench``, nine runs at each of ``LANES`` = 4 and 2), in the
working folder at commit 218ee35, with no file changed.

.. code-block:: text

   latency-bench: lanes4-drain         PASS    1.45 s
     LATENCY drain LANES=4: largest low run - F*(W+G+1+U) = 34, allowed 34
   latency-bench: lanes4-flush         PASS    0.65 s
     LATENCY flush LANES=4: largest low run - 2*Lold between dwells 25, after a pending apply - boundA - 2*Lold 10, allowed 25
   latency-bench: lanes4-clear         PASS    0.32 s
     LATENCY clear LANES=4: ready rises 518 edges after the SOFT_CLEAR bvalid, bound 518
   latency-bench: lanes2-drain         PASS    1.87 s
     LATENCY drain LANES=2: largest low run - F*(W+G+1+U) = 32, allowed 34
   latency-bench: 0 failed, 11.7 s in all

.. list-table:: Measured against the bounds (cycles of ``clk``)
   :header-rows: 1

   * - bound
     - interface page
     - ``LANES`` = 4
     - ``LANES`` = 2
   * - drain after the last beat, less (8 / ``LANES``) x (``REF`` + ``GUARD`` + 1 + *U*)
     - 34
     - 34, with runs closing at the last two cells; 20 with no plot
     - 32; 20 with no plot
   * - drain after extra beats, same measure
     - 34
     - 33
     - 30
   * - flush, from the copy, less 2 x old length
     - 25
     - 25
     - 25
   * - soft clear, from the write's edge, no plot held
     - 518
     - 518, also with a second ``SOFT_CLEAR`` 40 to 480 cycles in
     - 518
   * - soft clear with a plot held, from the edge that takes its second beat
     - 4, or 518 from the write if later
     - 4 (520, 522 and 706 from the write); 518 when released earlier
     - same
   * - counted event to a read that returns it
     - 2 edges (counter one edge, read one cycle)
     - 2, and 1 misses it
     - 2
   * - SSR reply to a read of ``SSR_REPLIES`` that returns it
     - 7 edges (store by the fifth)
     - 5 at every phase of 200 replies
     - 5
   * - ``s_video_tready`` after the release of ``rst_n``
     - 520 edges
     - 519 at eight release phases
     - 519

With the apply pending at the end of a dwell, the low run after that dwell's
last beat was at most the drain bound plus 2 x the old length plus 10.
``STATUS`` read 0x42 (0x22 at ``LANES`` = 2) in the clear after ``rst_n``
and 0x40 (0x20) after it. An apply written in that clear, with
``DWELL_CELLS`` written again after it, was copied at the clear's end with
the later value: a flush over the 2,048 reset cells followed, and the next
64-cell dwell counted no protocol error.

The same run with ``LATENCY_BENCH_PLUSARGS=+tighten=1``, every bound one
cycle lower, failed 9 of 18 runs: drain at ``LANES`` = 4 (72 cycles against
71 at ``REF`` 16, ``GUARD`` 2) and flush, clear, clear_held and counters at
both lane counts. The other nine have slack and passed, as they should.
During its writing the bench was also run with each slack bound lowered by
its slack plus one, and with ten wrong expectations on copies outside the
repository, and failed every time.

Not checked: the simulator models no metastability, so the SSR and reset
bounds keep the one or two edges that a late synchronizer capture can add
and the runs cannot reach them. ``FLUSH_BUSY`` is read about every four
cycles, so its check allows four edges at each end of the flush. The bench
runs in the four-state simulator only, not in Verilator, and sign-off's
bench, coverage and mutant checks do not run it.
