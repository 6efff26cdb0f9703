=============
Release 1.4.1
=============

Release 1.4.1 is tagged ``v1.4.1``. It changes one file of the design, the tag limit's RTL patch
``eco/tag_limit/rtl.patch``, so that the patched RTL states both copies of TAG_LIMIT that the ECO's
netlist holds: ``regport.control_tag_limit`` beside the register port, which CONTROL[12:8] reads
back, and ``issue.tag_limit_copy`` beside the count of tags in use, which the grants follow. The
register port sends the write and its five data bits, and both copies take the same write in the
same cycle and reset alike (specification, "Tag limit"). The cone, the ECO script and the ECO's
netlist are unchanged, as are release 1.3's RTL, tests and layout, and the locked test patch.

Release notes
=============

- ``make equiv-tag-limit`` proves the ECO's final netlist equal to the patched RTL, scan enable
  held low, from power-up with registers paired by name, as ``make equiv-final`` proves release
  1.3: exit 0 in about a minute. In release 1.4 it was inconclusive in every mode tried. It takes
  the hints of the patched RTL's synthesis; release 1.3's hints ended it at exit 2 after 12
  minutes (``runs/eco-tag-limit.rst``, "Release 1.4.1").
- ``make test-equiv-tag-limit-fails``: the ECO's netlist against the unpatched RTL, and a copy with
  the write data input of ``issue.tag_limit_copy[2]``'s gate tied low, each end without proof
  (exit 2), which fails the proof. The checker gives no difference trace for either.
- Mutants on the patched RTL: 29 of 30 and 20 of 20, survivor 23 as before. The check's draw
  held no mutant in the new register or its write, so none was traced there.
- The whole ``make signoff`` ran on both configurations from a clean checkout (run 25), which
  release 1.4 had not done.
- CI proves the ECO's netlist too (step ``eco-equivalence``).
- Not signed off as a whole, as before: the cell budget (122,056 final cells, the ECO's 122,293,
  against the plan's 110,000) and the starting utilization (68.70% against 66.31%) stay in
  ``signoff/pending``.

Run 25: the whole sign-off
==========================

Run 25 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 5d20d49 beside the
specification's lock. It rebuilt synthesis, release 1.3's layout and the ECO from committed files in
about 12 minutes, with the same final DEFs as runs 22 and 24 byte for byte (MD5
``16f9d8a49922d8341d4a475bf9cca077`` for ``7_eco.def`` and ``2bea65a5a0ac35255324602dbc76aa20``
for ``8_tag_limit.def``). Release 1.3's configuration took 75 minutes at 4 threads and ended::

  PASS  lock         3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed (survivor 23)
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  figures: synth_cells=97607 cell_area_um2=17107 power_mw=172.77 setup_slack_ns=0.033838
           hold_slack_ns=0.009975 timed_endpoints=69160
  SIGNOFF PASS doeskin_ipf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 21 figures it wrote equal run 22's, so ``runs/signoff.csv`` did not change for ``doeskin_ipf``.

The ECO's configuration then took 71 minutes at 4 threads and ended::

  PASS  lock         2 of 2 items passed
  PASS  frozen       5 of 5 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  rtl          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed (survivor 23)
  PASS  goals        10 of 10 items passed
  N/A   record       figures were written to runs/signoff.csv, not compared
  figures: synth_cells=98514 cell_area_um2=17134 power_mw=197.77 setup_slack_ns=0.033964
           hold_slack_ns=0.009978 timed_endpoints=69228
  SIGNOFF PASS doeskin_ipf_tag_limit: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its layout figures equal run 24's. One figure changed: ``synth_cells``, the cells of the patched
RTL's own synthesis (the reference of sign-off's ``equiv`` check, not the ECO's netlist), went from
96,062 to 98,514 with the issue side's copy in the RTL; ``runs/signoff.csv`` took the new value.
The ECO's netlist keeps its 122,293 cells.
