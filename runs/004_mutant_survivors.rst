004 Mutant survivors and the expired-instant order
==================================================

Commit ``e39f622`` under ``signoff run signoff/biebrza_src.toml --only
lock,design,bench,coverage,mutants``: bench and coverage passed, mutants
caught 90 % (control 100 %); three mutants survived.

Diagnosis
---------

The survivors sat in logic that no run drove to a visible difference: the
reuse of a frame slot after a core reset, two streams queued on one history
bank, and a full store of waiting instants whose smpSynch changed. Writing the
test for the last one showed a real fault: a stream holds one expired instant
at a time, and a backlog of another stream's instants could hold the engine
long enough for a second expiry to overwrite the first, so an ASDU was lost
(stream 2, smpCnt 24052 missing in the new ``expiry_backlog`` run).

Fix
---

The engine now takes expired instants of any stream ahead of waiting ones
(``rtl/src_engine.sv``; the Interface chapter, where requests meet, says so).
``expiry_backlog`` was added as the twelfth bench run, with its cases written
by ``model/make_cases.py expiry_backlog``, and ``core_reset`` (every frame
slot reused twice) and ``stop_restart`` (two streams on one bank queue, a full
store of waiting instants with changing smpSynch) were extended.

After the fix (commit ``5a1e4f9``): bench 16 of 16 items, twelve runs in
37.3 s; coverage 99.06 % of lines and 98.12 % of branches; mutants 100 %,
control 100 %.
