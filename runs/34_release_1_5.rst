Run 34: release 1.5 at both grades
==================================

Release 1.5 (register revision 2 with three faults of the RTL mended, laid
out from the RTL) built and signed off from one clean clone with an empty
build folder, with the release bars, at both grades side by side.

What was run
------------

- A clone of commit fb3b796 (tag v1.5) beside a link to the locked limits,
  with an empty build folder: ``make signoff SIGNOFF_FLAGS=--release`` at
  8 threads, and 45 s later ``make GRADE=1ghz signoff
  SIGNOFF_FLAGS=--release``, each from synthesis.
- 850 MHz: ``SIGNOFF PASS avtp_vdec: 30 passed; not applicable: frozen,
  antenna, rebuilt, levels`` (record 16 of 16), every project check passed,
  exit status 0 after 74 minutes.
- 1 GHz: ``SIGNOFF PASS avtp_vdec_1ghz: 30 passed; not applicable: frozen,
  antenna, rebuilt, levels`` (record 16 of 16), every project check passed,
  exit status 0 after 78 minutes.
- The final DEFs equal run 33's byte for byte (SHA-256 55713f64... at
  850 MHz and c53d085a... at 1 GHz), and every figure that the sign-off
  prints equals run 33's, so the tables that ``make figures`` wrote from run
  33, and the views that ``make views`` built from run 33's layouts, hold for
  this run.
- Beside it, CI in a fresh clone of commit 72e57bf with an empty HOME passed
  in 1,448 s; the machine's used memory peaked at 46 GB of 47 GB, with up to
  6 GB of the swap file in use. CI alone on the same commit afterwards passed
  in 968 s (release 1.4: 1,127 s).

Excerpts of both sign-offs and their project checks are in
``runs/34_signoff_excerpts.txt``; the figures against release 1.4's are in
run 33's record and in the README.

Not run
-------

- The mutant draws with other seeds were not run on release 1.5.
- The views were built from run 33's clone, not from this one; the layouts
  are equal.
