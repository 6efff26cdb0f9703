===========
Release 1.4
===========

Release 1.4 is tagged ``v1.4`` (commit 098946a). It adds the tag limit, CONTROL[12:8] written with
CONTROL[15] (interface specification, "The tag limit"), as a functional ECO on release 1.3's routed
database. Release 1.3's RTL, tests, constraints and scripts are unchanged: the RTL and test changes
are patches in ``eco/tag_limit/`` that make applies to a copy, the ECO is ``flow/eco_tag_limit.tcl``
on run 22's final database, and ``signoff/doeskin_ipf_tag_limit.toml`` judges the result with
release 1.3's limits, a frozen table and the ECO's own goals. ``runs/eco-tag-limit.rst`` holds the
ECO's runs and their causes.

Release notes
=============

- Function: TAG_LIMIT (reset 16; 17 to 31 act as 16; 0 stops grants), one switch cycle from the
  register port's acknowledge, the held-requests count and the reset cases, as the specification's
  "Tag limit" gives them. The review table "Tag limit review" in ``doc/design_review.rst`` lists
  TL-1 to TL-13; TL-1 (a write of 1 by release 1.3 firmware would have set the limit to 0) was
  fixed in the design by the write-enable bit CONTROL[15] before the RTL.
- At TAG_LIMIT 16 the figures of release 1.3 stand: 4.000 lookups and 2.000 L2 requests a cycle,
  first request in 9 cycles. At limits 8 and 2: 1.142 and 0.287 requests a cycle, as the model.
- The ECO adds 237 cells (195 cone cells with 17 scan flops, 26 tap buffers, 16 repair buffers),
  removes, resizes and moves none, and reroutes 418 nets (goal 500). Setup +33.96 ps at SS and
  hold +9.98 ps at FF in both modes, against +33.8 and +10.0 ps in release 1.3.
- Mutants 29 of 30 and 20 of 20 on the patched RTL, survivor 23 as before; coverage 99.6% and
  99.4%; IR drop 2.42% on VSS; power 197.8 mW over the workload's steady window (estimate).
- Hand-off: ``make handoff`` builds the ECO's block; read-back +33.96 ps setup at SS and +9.98 ps
  hold at FF, models against block 32.39 ps (limit 40).
- Not signed off as a whole: the cell budget (122,293 final cells against the plan's 110,000) and
  the starting utilization of release 1.3 stay open in ``signoff/pending``, and the equivalence
  checker's own proof of the ECO's netlist against the patched RTL (``make equiv-tag-limit``)
  ends inconclusive; sign-off's ``equiv`` and ``rtl`` checks pass.

Release run
===========

On a clean checkout of ``v1.4`` (098946a) beside the locked limits, ``make eco-tag-limit`` rebuilt
release 1.3's layout and the ECO in about 10 minutes, with the same final DEFs as runs 22 and 24
(checksums ``16f9d8a4...`` for ``7_eco.def`` and ``2bea65a5...`` for ``8_tag_limit.def``).
``signoff run signoff/doeskin_ipf_tag_limit.toml -j 8 --release`` then took 56 minutes and ended
``SIGNOFF PASS doeskin_ipf_tag_limit: 30 passed; not applicable: antenna, rebuilt, levels,
faults``. Its figures equal run 24's::

  PASS  lock         2 of 2 items passed
  PASS  frozen       5 of 5 items passed
  PASS  slack        36 of 36 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed (survivor 23, as in release 1.3)
  PASS  goals        10 of 10 items passed
  PASS  record       23 of 23 items passed
  figures: setup_slack_ns=0.033964 hold_slack_ns=0.009978 power_mw=197.77 synth_cells=96062

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Verdict
   * - ``signoff run signoff/doeskin_ipf_tag_limit.toml -j 8 --record`` (run 24), clean checkout
     - e81833c
     - SIGNOFF PASS, 28 checks (lock not applicable outside the project's folder; ``signoff lock``
       passed)
   * - ``make -k own-checks eco-tag-limit-checks``
     - aee3e07
     - pass but ``check-cell-budget`` and ``equiv-tag-limit`` (inconclusive)
   * - ``make handoff``
     - aee3e07 (ECO byte for byte as in v1.4)
     - every view built and read back
   * - ``bash .ci/run`` with an empty HOME, clean checkout
     - 098946a (``v1.4``)
     - 27 passed, 0 failed, in 25 minutes
   * - ``signoff run signoff/doeskin_ipf_tag_limit.toml -j 8 --release``, clean checkout
     - 098946a (``v1.4``)
     - SIGNOFF PASS, 30 checks

Release 1.3's configuration was not run again for this release: its layout is rebuilt byte for
byte, so run 22 and the release run on ``v1.3`` stand for it.
