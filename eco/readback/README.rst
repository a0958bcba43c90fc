Release 1.1: the read-back ECO
==============================

These scripts and patches carried the read-back change (the design review,
DR-46) into the release 1.0 layout as a functional ECO. They run at commit
``5a49111``, where ``make signoff`` includes ``eco/readback/readback.mk`` and
the sign-off configuration stood at ``signoff/rre_readback.toml``.

Since then the change is part of the sources (``rtl/rre_delivery.sv`` and the
bench case ``readback_under_copies``), so ``rtl.patch`` and ``bench.patch`` no
longer apply to them, and neither the build nor CI runs anything in this
folder. The next layout is a new run of the whole flow on the sources.
