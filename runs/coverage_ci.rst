Coverage in CI
==============

``make coverage`` runs the coverage check of sign-off on the whole bench::

   signoff run signoff/zfp_top.toml --only coverage -j 2 --out build/signoff/ci_coverage

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Measured
   * - lines
     - at least 90%
     - 98.84% (849 of 859)
   * - branches
     - at least 90%
     - 98.54% (337 of 342)
   * - coverage pragmas
     - none
     - none

From the run::

   PASS  coverage     3 of 3 items passed, 170 s
           note: 78 points in constant functions, or in code that constants switch off, are not counted
   SIGNOFF PARTIAL zfp_top (not signed off): 1 passed; not run: lock, design, bench, ...

The five branches not reached are listed in ``build/signoff/ci_coverage/coverage/uncovered.txt``:

.. list-table::
   :header-rows: 1

   * - Line
     - Branch
   * - ``rtl/zfp_lane_cmac.sv:262``
     - ``else if (low)``
   * - ``rtl/zfp_stream_rx.sv:105``
     - ``if (write_reset_seen)``
   * - ``rtl/zfp_stream_rx.sv:226``
     - ``if (read_reset_seen)``
   * - ``rtl/zfp_stream_tx.sv:100``
     - ``if (write_reset_seen)``
   * - ``rtl/zfp_stream_tx.sv:185``
     - ``if (read_reset_seen)``

``SIGNOFF PARTIAL`` is the verdict of any run limited by ``--only`` and exits 0, so the target fails only when the coverage check itself fails. The run took 3 min on 2 jobs (``CHECK_THREADS``).
