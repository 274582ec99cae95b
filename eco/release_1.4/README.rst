Release 1.4's engineering change
================================

This folder keeps the engineering change of release 1.4, which added the status flag
``taps_saturated`` to release 1.3's layout on all layers: the patch of the RTL, model, testbench
and case generator, the added logic and its constraints, the patch stage and its derivation
scripts, the patched layout's compare check, the gap probes and the sign-off configuration
``fsync_eco`` with its limits. Release 2.0 has the flag in its RTL and builds its layout from that
RTL, so none of these files is part of the build or of CI.

The files keep the paths that they had in the repository, below this folder, and the two that
hold the tools' own settings are in ``tools/release_1.4/``. They run at commit ``6753113``, from
the root of a clone of that commit, where ``make signoff`` rebuilds release 1.3's layout, applies
the patch, runs the patch stage and signs off the patched layout. ``eco/README.rst`` below
describes the patch and its stages as they run there.
