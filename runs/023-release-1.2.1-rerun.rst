Release 1.2.1 on commit 8f1d730
===============================

The release run of commit ``dfa6ffe`` (record 022) signed off both patched
levels but ended its ``make signoff`` with exit 2 at the last step,
``pins-eco``, because the committed pin view still held release 1.1's die.
Release 1.2.1 is therefore made again from commit ``8f1d730``, which holds
the regenerated pin view (``bbf4c8a``) and the traced hand-off notes. From
``dfa6ffe`` to ``8f1d730`` only ``views/coupar_tpg_pins.csv``, the records,
the README and the integration notes changed; RTL, bench, patches,
constraints, flow and sign-off configurations are the same.

Release run
-----------

A clean checkout of ``8f1d730`` with an empty build folder linked under
``/var/cache``::

    make signoff SIGNOFF_ARGS=--release     (121 min 49 s, exit 0)
    make handoff                            (1 min 29 s, exit 0)

::

   SIGNOFF PASS tpg_lane_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS coupar_tpg_eco: 31 passed; not applicable: antenna, rebuilt, faults

``make signoff`` rebuilt both release 1.2 layouts from the committed files,
applied the patches, ran the ECO stage and the mask comparison at both
levels, signed off the patched lane and then the patched top, and ran every
own step after them: the post-layout checks in the patched view, the timed
netlist runs of ``relock``, ``skew8`` and ``no_edge`` at SS and FF (all
pass), the own RTL checks, the patched copy's checks and the pin order, which
now agrees with the committed view. The status line of each sign-off check is
in ``runs/reports/1.2.1/signoff.txt``.

The base and patched DEF and GDS equal those of the ``dfa6ffe`` release build
byte for byte: base GDS lane ``cf90b9b8...``, top ``4c9e8c20...``; patched
lane DEF ``3cfdd086...`` and GDS ``deeb6aba...``, patched top DEF
``11cd66da...`` and GDS ``37e2097a...``. Record 022 had the patched hashes
under the wrong levels; it is corrected.

Sign-off figures (``record`` compared every figure with ``runs/signoff.csv``
and passed at both levels):

============================  =================  =================
item                          lane               top
============================  =================  =================
``[frozen]``                  17 of 17 items     17 of 17 items
cells added, removed,         0, 0, 0, 0         0, 0, 0, 0
resized, moved
nets rerouted                 17                 1
setup SS / hold FF            +67.0 / +8.8 ps    +105.0 / +29.4 ps
drop, worst rail              0.28%              1.74%
power                         4.09 mW            74.6 mW
mutant draws                  28/30, 18/20       30/30, 20/20
============================  =================  =================

The hand-off check passed: 30 files in the manifest, pin access in both
abstracts, both modes' constraints read alone at SS and FF, the PHY link
(setup SS +372.5 ps, hold FF +1,389.9 ps; the copy launching at 2.0 ns fails
by 377.6 ps, as it must), and the scan chains through the shift views
(scan_in setup SS +4,780.5, hold FF +4,747.7; scan_out setup SS +8,620.0,
hold FF +352.7 ps; the copy launching 10 ns late fails). Its setup check
lists the 12 spare flops as unclocked, one functional unconstrained endpoint
and eleven in the shift mode; the integration notes give the cause of each.

``make ci`` on a clean checkout of ``8f1d730``, with an empty ``HOME``,
passed whole: ``ci: every step passed`` after 2,758 s.

Worst paths
-----------

``make worst-paths`` on the release builds (flow parasitics, the own
timer's figures, which differ from sign-off's by a few ps):
``runs/reports/1.2/summary.txt`` for the base layouts of release 1.2 (build of
``0cc21df``) and ``runs/reports/1.2.1/summary.txt`` for the patched layouts
of this run. The patch leaves every worst path of both levels in place; the
lane's shift setup moves by 1.1 ps, the clock-gating checks by 1.1 ps or
less.
