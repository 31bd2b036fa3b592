Sign-off S3
===========

S3 is ``make signoff`` from a clean clone of commit 973af7b, with an empty
build folder: synthesis, the layout to GDS, the views, the whole sign-off run
and the project's own checks, in 50 minutes. It rebuilt the layout of S2
exactly (setup +0.509 ns, hold +0.071 ns, 49,365 placed cells, 0.10% IR
drop), so the flow repeats at a fixed thread count.

::

  PASS  record       16 of 16 items passed
  SIGNOFF PASS ondes_plx: 30 passed; not applicable: frozen, rebuilt,
    levels, faults
  own-checks: FAIL: clock-trunks

``record`` now compares the run with ``runs/signoff.csv`` from S2 and
passes. Of the project's own checks, clock-pin slew, grid current, scan
shift (eight chains), the four-state reset run, TopMetal2 spacing and
utilization (54.95%) pass. The clock trunk report fails on the same 84 nets
as in S2, so ``make signoff`` ends with an error, as it must while that item
is open.
