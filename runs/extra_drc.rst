===============
Extra DRC rules
===============

Sign-off leaves the kit's extra DRC rules out of a release of over 10,000
cells, so they run on the final layout in a configuration of their own,
signoff/region_stabilizer_drc.toml (signoff/region_stabilizer_compact_drc.toml
for the compact derivative, signoff/region_stabilizer_m512_drc.toml for the
memory derivative, signoff/region_stabilizer_eco_drc.toml for the release 1.2
layout), which includes the specification's limits
and the supply sources and turns ``extra_rules`` on. ``make
signoff-extra-drc`` runs its drc check alone, with its own output folder, on
4 threads. Most of the extra rules run on one core, and two of the six rule
sets took 44 and 54 minutes on their own in extra-drc-2.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 14 32

   * - run
     - layout
     - rules
     - time
     - result
   * - extra-drc-1
     - eco-1
     - 862, main and extra
     - 3,634 s
     - pass, 0 markers in every rule set
   * - extra-drc-2
     - eco-2, the release layout
     - 862, main and extra
     - 3,693 s
     - pass, 0 markers in every rule set
   * - extra-drc-11
     - route-120-1, the 1.1 layout (DEF sha1 c2802e58)
     - 862, main and extra
     - 4,129 s
     - pass, 0 markers in every rule set
   * - extra-drc-12
     - eco-1.2, the release 1.2 layout (DEF sha1 07ace6d9)
     - 862, main and extra
     - 3,619 s
     - pass, 0 markers in every rule set
   * - extra-drc-13
     - record-1.3, the release 1.3 layout (DEF sha1 8ca0ee90)
     - 862, main and extra
     - 7,967 s
     - pass, 0 markers in every rule set
   * - extra-drc-compact-14
     - record-compact-1.4, the compact derivative of release 1.4 (DEF sha1
       90298142)
     - 862, main and extra
     - 6,210 s
     - pass, 0 markers in every rule set
   * - extra-drc-17
     - release-1.7, the release layout of release 1.7 (DEF sha1 17940244)
     - 862, main and extra
     - 2,222 s
     - pass, 0 markers in every rule set
   * - extra-drc-compact-17
     - release-1.7, the compact derivative of release 1.7 (DEF sha1
       043054df)
     - 862, main and extra
     - 1,788 s
     - pass, 0 markers in every rule set
   * - extra-drc-m512-17
     - release-1.7, the memory derivative of release 1.7 (DEF sha1
       5271493b)
     - 862, main and extra
     - 1,870 s
     - pass, 0 markers in every rule set

Run ``extra-drc-2``:

::

   PASS  drc          3 of 3 items passed, 3693 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
           note: density was not checked

Both runs held the GDS to the database first (no shape missing, no cell
different) and found no marker in the front-end, well, back-end or any of the
six extra rule sets. The SRAMs are the kit's black boxes and were not checked
inside, and density was not checked, as in the main sign-off run.

Run ``extra-drc-11``, on the release 1.1 layout with its spare cells, at
the content of commit fb7633a, while other runs shared the machine:

::

   PASS  drc          3 of 3 items passed, 4129 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
           note: density was not checked

Run ``extra-drc-13``, on the release 1.3 layout at the content of commit
ec2303e, which ``release-1.3`` rebuilt DEF for DEF, while the record, release
and CI runs shared the machine, which explains its time:

::

   PASS  drc          3 of 3 items passed, 7967 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
           note: density was not checked

Run ``extra-drc-compact-14``, on the compact derivative at the content of
commit 0f01115, which ``release-1.4`` rebuilt DEF for DEF, with one core
while the derivative's sign-off and the release run shared the machine
(``make LAYOUT=region_stabilizer_compact signoff-extra-drc SIGNOFF_CORES=1``):

::

   PASS  drc          3 of 3 items passed, 6210 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
           note: density was not checked
   items: gds/wires 0 shapes of the database are missing from the GDS;
          gds/cells 0 cells differ between the GDS and the database;
          deck ran 862 KLayout rules

Runs ``extra-drc-17``, ``extra-drc-compact-17`` and ``extra-drc-m512-17``,
side by side on 4 threads each, on the three layouts of release 1.7, which
``release-1.7`` rebuilt DEF for DEF from da18cd4, at the content of commit
f7255b9 (the same RTL, flow and constraints), while CI shared the machine for
their first 14 minutes (``make LAYOUT=... signoff-extra-drc
SIGNOFF_CORES=4``). Sign-off's lines, the same for each but the time and the
memory derivative's macro:

::

   PASS  drc          3 of 3 items passed, 2222 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  drc          3 of 3 items passed, 1788 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  drc          3 of 3 items passed, 1870 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

Each report's items, the same in all three: gds/wires 0 shapes of the
database are missing from the GDS; gds/cells 0 cells differ between the GDS
and the database; deck ran 862 KLayout rules. The reports' inputs give the
DEF sha256 51e529b5, 94921e4f and 05cd5c25, the files whose sha1 are
17940244, 043054df and 5271493b.
