RTL freeze
==========

The RTL is frozen at commit 443aae3, the last commit that changed ``rtl/``.
Every file of ``rtl/`` is as that commit left it (the SHA-256 of the
concatenated per-file sums, ``sha256sum rtl/*.sv | sha256sum``, begins
``13310ad66fdb``).

At the freeze the testbench passed all twelve runs, line coverage was 100% and
branch coverage 98.4%, 29 of 30 mutants and 19 of 20 control mutants were
caught, and the full sign-off run on the routed layout passed every layout,
timing and deck check (run record of the full sign-off).

After the freeze an RTL change needs a reason from a report, a review finding
or a failing test, named in its commit message.
