Release 1.4's functional ECO ``eco1``
=====================================

Single-shot arming as a functional ECO on release 1.3's routed top. These files
run at commit ``bd80f5b``, where the Makefile includes ``eco/eco1.mk`` and
``scripts/eco1_checks.mk``. There ``make signoff`` builds release 1.3's levels
and then the ECO: ``make eco1-rtl`` applies the patch to a copy of the
checkout, ``make eco1-edit``, ``eco1-route`` and ``eco1-final`` edit and route
the top's routed database, ``make signoff-eco1`` signs it off with
``signoff/trig_top_eco1.toml``, and ``make eco1-own-checks``,
``eco1-hold-report`` and ``eco1-pin-check`` run the ECO's own checks. At later
commits the files are kept outside ``make`` and CI: the RTL holds single-shot
arming from release 1.5 on, so the patch no longer applies and the layout no
longer needs the edit.

- ``eco/eco1_single_shot.patch``: RTL, reference model, vectors and bench
- ``eco/eco1.mk``: the patch, the edit, route and final stages, the views and
  the sign-off
- ``flow/openroad/eco1_edit.tcl``, ``eco1_route.tcl``, ``eco1_picture.tcl``
- ``scripts/eco1_checks.mk``: the ECO's own checks
- ``signoff/trig_top_eco1.toml``: its sign-off configuration
