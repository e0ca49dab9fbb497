CI rehearsal of 2026-12-22
==========================

``.ci/run`` was run in a fresh clone of commit eaf1102 under /var/cache, with an empty HOME (``HOME=$(mktemp -d)``) and under ``time``, beside the lane's detailed route of the first ``make signoff`` (12 threads). Its exit status was not captured: the log holds no ``make: *** ... Error`` line, and the fault twins' own FAIL lines (``lane_trace: FAIL`` before ``lane_trace: 48 digests match``) are the expected failures of the trace check's bad input. The log itself is not kept. Its last lines, the first of them paraphrased::

   N/A   lock         (not applicable in that clone: the command found no limits to compare)
   N/A   placement    a netlist has no taps to judge
   PASS  exceptions   3 of 3 items passed, 32 s
   PASS  constrained  19 of 19 items passed, 32 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, mac_rst_n
   PASS  sdc          21 of 21 items passed, 33 s
   figures: timed_endpoints=12436 exceptions=19 excepted_endpoints=688 max_delays_ns=12.176
   SIGNOFF PARTIAL zfp_top (not signed off): 3 passed; not applicable: lock, placement; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, r
   
   real	40m4.963s
   user	136m26.836s
   sys	6m49.298s
