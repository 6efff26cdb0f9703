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

The project's own checks of the same run (``make -k own-checks eco-tag-limit-checks``) passed but
``check-cell-budget`` (122,056 final cells against 110,000), with the starting utilization listed
as open by the layout check. ``make equiv-tag-limit`` gave exit 0, and
``make test-equiv-tag-limit-fails`` exit 2 on both cases. The whole target took 186 minutes and
ended with make's error for the cell budget.

Hand-off
========

``make handoff`` on the clean checkout of ``v1.4.1`` built the ECO's block views and read them
back: +33.96 ps setup at SS and +9.98 ps hold at FF, as sign-off; models against block 32.39 ps
at most (clock to output of ``l1i_req_data[15]`` at SS, limit 40); pins 0 differences; KLayout
read-back passed; memory map unchanged. It took 6 minutes.

Release runs
============

On a clean checkout of ``v1.4.1`` beside the specification's lock, ``make eco-tag-limit`` rebuilt
release 1.3's layout and the ECO with the same DEFs (``16f9d8a4...``, ``2bea65a5...``), and
``signoff run signoff/doeskin_ipf_tag_limit.toml -j 8 --release`` took 47 minutes::

  PASS  lock         2 of 2 items passed
  PASS  equiv        6 of 6 items passed
  PASS  frozen       5 of 5 items passed
  PASS  slack        36 of 36 items passed
  PASS  rtl          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        10 of 10 items passed
  PASS  record       23 of 23 items passed
  SIGNOFF PASS doeskin_ipf_tag_limit: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal run 25's (setup_slack_ns=0.033964, hold_slack_ns=0.009978, synth_cells=98514).

Release 1.3's configuration was then run on the same checkout with ``signoff run
signoff/doeskin_ipf.toml -j 8 --release`` (48 minutes) and ended ``SIGNOFF FAIL doeskin_ipf (not
signed off): 27 passed; failed: drc, lvs``. Both failed with ``error run: files.gds: there is no
file build/layout/7_eco.gds``: ``make eco-tag-limit`` builds the ECO's GDS but not release 1.3's,
and the checkout had run nothing else. The other 27 checks passed, lock and record (23 of 23)
included, with run 25's figures. ``make layout`` then built the GDS on the same checkout, and the
release run was repeated (below).

The repeated run, ``signoff run signoff/doeskin_ipf.toml -j 14 --release`` after ``make layout``
(which rebuilt nothing but the GDS; ``7_eco.def`` stayed ``16f9d8a4...``), took 47 minutes::

  PASS  lock         3 of 3 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  slack        36 of 36 items passed
  PASS  record       23 of 23 items passed
  SIGNOFF PASS doeskin_ipf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run 25's (setup_slack_ns=0.033838, hold_slack_ns=0.009975).

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Verdict
   * - ``make signoff SIGNOFF_FLAGS=--record`` (run 25), clean checkout
     - 5d20d49
     - SIGNOFF PASS on ``doeskin_ipf`` (28 checks) and ``doeskin_ipf_tag_limit`` (29 checks); own
       checks pass but ``check-cell-budget``; the lock check passed in both
   * - ``signoff run signoff/doeskin_ipf_tag_limit.toml -j 8 --release``, clean checkout
     - b55088b (``v1.4.1``)
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/doeskin_ipf.toml -j 8 --release``, clean checkout, first try
     - b55088b (``v1.4.1``)
     - SIGNOFF FAIL: drc and lvs found no GDS (not built by the checkout); 27 checks passed
   * - ``signoff run signoff/doeskin_ipf.toml -j 14 --release`` after ``make layout``
     - b55088b (``v1.4.1``)
     - SIGNOFF PASS, 29 checks
   * - ``make handoff``
     - b55088b (``v1.4.1``)
     - every view built and read back
   * - ``bash .ci/run`` with an empty HOME, clean checkout
     - b55088b (``v1.4.1``)
     - 28 passed, 0 failed, in 22 minutes
