Release 1.0
===========

The release runs judged the layouts that the closure run built from a clean
checkout at 8e64ae6 (runs/closure.rst). ``make release`` ran ``signoff run
--release`` on each level in that checkout, the partition first, on six
threads, in 57 minutes::

    SIGNOFF PASS siso_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tdec: 31 passed; not applicable: frozen, rebuilt, faults

Both runs compared their figures with the recorded ones of the closure run
(``record`` passed, 15 of 15 items at the partition and 17 of 17 at the
top). Nothing was pending. A
release of over 10,000 cells leaves out the kit's extra DRC rules, and both
runs printed so.

The layouts signed off are those built from 8e64ae6. The release is the
documents-only commit on top of it that adds this record and names release
1.0 in the README (73894e9); a commit cannot name its own hash. Since
8e64ae6 only documents, pictures and the recorded figures have changed, so
a clean checkout of the release commit builds the same layouts. The
repository carries no tags.

Open after the release:

* metal density and fill at either level;
* the kit's extra DRC rules, last run on the top's first layout (e0837a0,
  0 errors), not on the released one;
* figures at the typical corner rest on the partitions' typical views, power
  is estimated without cell delays, and the SRAMs' fast views are at -55 C.
