023: the kit's full rule deck on both levels
============================================

The release bars leave the kit's extra DRC rules out above 10,000 cells,
so they had never run on this block. This run is the sign-off command's
rule check alone, with ``extra_rules = true``
(``signoff/saloum_sync.full_deck.toml``), once on the final GDS of each
level, each in an output folder of its own:

.. code-block:: text

   make full-deck THREADS=3        release 1.1, into build/chk/full_deck
   make eco-full-deck THREADS=3    the ECO level, into build/eco1/chk/full_deck

Release 1.1's GDS was built in the project's build folder at commit 28dcb42,
whose 1.1 stages are those of run 015, and the ECO level's is that of run
022 (commit 841494d). The final DEF of each is equal byte for byte
(``cmp``) to the one that run 024 rebuilt from an empty folder, and each
GDS differs from run 024's only in the dates of its library and structure
headers.

.. image:: 022_track_clear.png

The picture is run 022's, the ECO level's layout whose GDS this run
checked; release 1.1's layout is run 015's (``015_release.png``).

The deck splits into the base rules (front end, back end and wells) and six
parts of extra rules, each part on one core:

.. list-table::
   :header-rows: 1

   * - part
     - rules
     - release 1.1: markers, time
     - ECO level: markers, time
   * - front end, back end, wells
     - the release deck
     - 0, 13 to 16 min each
     - 0, 13 to 20 min each
   * - extra 0 (wells, active, gate, contact, devices, pads and seal
       ring)
     - 194
     - 0, 96 min
     - 0, 99 min
   * - extra 1 (latch-up LU.a)
     - 1
     - 0, 16 min
     - 0, 17 min
   * - extra 2 (latch-up LU.d)
     - 1
     - 0, 33 min
     - 0, 33 min
   * - extra 3 (latch-up LU.d1)
     - 1
     - 0, 29 min
     - 0, 32 min
   * - extra 4 (latch-up LU.c and LU.c1)
     - 2
     - 0, 57 min
     - 0, 58 min
   * - extra 5 (metal, via and slot rules, and fill shapes)
     - 93
     - 0, 20 min
     - 0, 21 min

.. code-block:: text

   release 1.1:
   PASS  drc          3 of 3 items passed, 7143 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, ... (the kit's)
           note: density was not checked

   ECO level:
   PASS  drc          3 of 3 items passed, 7590 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, ... (the kit's)
           note: density was not checked

Each run took about two hours on three cores, beside the layouts of run
022, the ECO level's sign-off and run 024.

No rule broke, so nothing was fixed and nothing is listed in
``signoff/pending``. The command does not judge density even with the
extra rules, and the block carries no fill: both are left to the chip, as
``doc/integration.rst`` says. Not checked: density, and the inside of the
kit's SRAMs, which the deck takes as black boxes.
