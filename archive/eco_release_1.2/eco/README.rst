Release 1.2 patch set
=====================

Release 1.2 changes the block as a functional ECO on the routed 1.1
database, so the 1.1 sources stay as they are and ``make`` still builds
release 1.1 from them. ``make eco-src`` copies ``rtl``, ``tb``, ``model`` and
``tests`` to ``build/eco1/src``, applies the patches of ``patches/`` in their
order with ``patch -p1``, and adds the files of ``new/`` at their paths. A
patch that does not apply stops it.

The level ``saloum_sync_eco1`` reads that tree through
``designs/saloum_sync_eco1.json``, and ``make eco-TARGET`` makes any target of
the Makefile at that level. What the patches change is described in
*Saloum-SYNC specification* (each changed rule says what release 1.1 does
instead), and the layout stage in ``flow/eco1.mk``.
