Early sign-off on the placed design
===================================

``make signoff-early`` runs ``signoff run -j 8 signoff/ppmd.toml --early build/flow/7_placed.def
--out build/flow/signoff-early`` on the placed design of b129881. It stops with SIGNOFF FAIL,
because the configuration names ``design.json``, which the project does not hold yet::

    ERROR sdc          0 of 1 items passed, 0 s
            error run: design: there is no file design.json

To judge the constraints on the layout meanwhile, the same run was made from a scratch copy of the
configuration that names a scratch ``design.json`` in the build folder (top ``ppmd``, the files of
``rtl/``, clk_core at 8.695 ns and clk_cfg at 17.39 ns, no bench). Neither file is committed, and the
result stands only until the project's own ``design.json`` exists.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock
     - PASS, 2 of 2
   * - exceptions
     - PASS, 3 of 3
   * - constrained
     - PASS, 26 of 26
   * - sdc
     - PASS, 30 of 30
   * - placement
     - N/A (the kit needs no taps)

The verdict was SIGNOFF PARTIAL, with 59,720 timed endpoints and 12 exceptions. The run noted that
``pwr_pd_good``, ``rst_cfg_n`` and ``rst_core_n`` are timed by ``set_max_delay`` alone, and that the
flow constraints file is not among the modes' files.
