029: synthesized area by unit, release 1.3 against release 2.0
===============================================================

This record holds the synthesis report by unit behind the area recovery of
release 2.0. Each column is ``make synth THREADS=4`` followed by
``scripts/area_by_unit.py`` (``make area``) on the synthesized netlist:
release 1.3's folded tree at commit ccbfec5 (synthesized again in a clean
clone for this record), the first routed RTL at commit 668ce89 (run 026's
synthesis), and the release RTL at commit 3d2442a, equal to bf5e393's (run
027's synthesis, which run 028 rebuilt byte for byte). The script counts
each unnamed logic cell in the unit whose registers it feeds.

.. image:: 027_record.png

The picture is the release layout: the west zone holds the estimator and
the loop filters, the east zone the correlator and the rotator, and the
south strip the register file and the sequencer.

.. code-block:: text

   # area of saloum_sync by unit, from build/syn/saloum_sync.v (commit 3d2442a)
   unit                       cells registers  register_um2   logic_um2   total_um2  share
   u_correlator               16373      2575      126320.3    131747.3    258067.6  22.0%
   u_pilot_estimator          17148      2003       98159.0    141223.5    239382.6  20.4%
   u_loop_filters             13721      1410       69101.4    113654.0    182755.4  15.6%
   total                      77936     11157      546903.7    624217.3   1171121.0

.. list-table:: Synthesized cell area by unit (um²)
   :header-rows: 1

   * - unit
     - release 1.3 (ccbfec5)
     - first route (668ce89)
     - release 2.0 (3d2442a)
   * - ``u_correlator``
     - 133,726
     - 293,362
     - 258,068
   * - ``u_pilot_estimator``
     - 250,698
     - 240,012
     - 239,383
   * - ``u_loop_filters``
     - 292,889
     - 183,537
     - 182,755
   * - ``u_reg_file``
     - 184,802
     - 170,897
     - 169,204
   * - ``u_sequencer``
     - 132,069
     - 136,501
     - 137,084
   * - ``u_rotator``
     - 126,053
     - 115,423
     - 114,387
   * - ``u_cordic_vector``
     - 74,646
     - 51,023
     - 51,169
   * - the rest
     - 18,976
     - 19,079
     - 19,071
   * - total (registers)
     - 1,213,859 (12,562)
     - 1,209,834 (11,461)
     - 1,171,121 (11,157)

The slope copies more than doubled the correlator, about 167,000 um² at
commit 668ce89, against the plan's 70,000 to 90,000. The loop filters gave
110,000 um² (status read from the loop-state store, the update in place),
the vectoring CORDIC and the rotator 35,000 um² (only the bits that reach
an output), and the correlator's own recovery 35,000 um² after run 026.
The estimator's step sum for the DRM+ confirmation took back part of what
its own recovery gave. After routing the cells cover 52.8% of the core
(runs 027 and 028) against the requirement of 52%, which stays listed in
``signoff/pending`` with what limits it.

Not run: synthesis of any intermediate commit again for this record. The
668ce89 column is the ``make area`` output of that commit's synthesis as
it was printed then.
