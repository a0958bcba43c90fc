Release 1.1: the read-back ECO
==============================

These scripts and patches carried the read-back change (the design review,
DR-46) into the release 1.0 layout as a functional ECO. They run at commit
``5a49111``, where ``make signoff`` includes ``eco/readback/readback.mk`` and
the sign-off configuration stood at ``signoff/rre_readback.toml``.

Since then the change is part of the sources, so ``rtl.patch`` and
``bench.patch`` no longer apply to them. Neither the build nor CI runs
anything in this folder, nor the two fault cases that ``readback.mk``
called (``tests/cases/readback_fault.sh`` and
``tests/cases/timing_compare_faults.sh``). The next layout is a new run of
the whole flow on the sources.
