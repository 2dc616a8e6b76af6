Fold of releases 1.2 and 1.3 into the sources
=============================================

Releases 1.2 and 1.3 carried their changes to the RTL, the reference model and
the testbench as patches, ``eco/clusters_lost.patch`` and
``eco/lost_mask.patch``, which the 1.0625 GHz grade applied in that order to a
copy. Commit 5d61833 applies both, in the same order, to ``rtl/``, ``model/``
and ``tb/`` themselves (the lockstep script and the testbench guide included),
so that ``STATUS.CLUSTERS_LOST`` and ``CONTROL.LOST_MASK`` are the block's own
registers and ``tb/lse_tb.sv`` is the locked testbench of the 1.25 GHz grade.
The commits after it make main the 1.25 GHz grade and drop ``eco/``.

The comparison
--------------

``make fold-check`` takes release 1.3's tree out of the history into
``build/releases/1.3`` (commit 114b3fc, whose sources are those of the release
commit 33073f8), runs that tree's own ``make metal-src``, which applies both
patches to a copy of release 1.1's sources exactly as the release run did, and
compares every file of ``rtl/``, ``model/`` and ``tb/`` with the copy, byte for
byte. ``FOLD_TREE`` names the tree to compare. It ran on a fresh clone at
commit 1ece589, with the fold commit's three folders taken out of the history
(``git archive 5d61833 rtl model tb``) as ``FOLD_TREE``:

.. code-block:: none

   == build/fold/at-fold against release 1.3's patched copy
   fold-check: PASS, 33 files in rtl model tb equal release 1.3's patched copy byte for byte

``make fold-check-bad`` copies the same tree, adds one space to
``rtl/lse_regbank.sv`` and must see the comparison fail:

.. code-block:: none

   == a copy with one space added to rtl/lse_regbank.sv
   fold-check: rtl/lse_regbank.sv differs
   fold-check: FAIL, 1 of 33 files differ
   fold-check-bad: the planted difference failed, as it must

On the working tree of the same clone the comparison fails, as it must from
commit 3366662 on, which takes the SRAM duty estimate's clock rate from the
design description (``tb/sram_duty.py differs``, 1 of 33 files). The comparison
therefore stays out of CI, and any later change for timing is held to release
1.3's function by the locked testbench, sign-off's equivalence and RTL checks,
and the lockstep comparison with release 1.3's RTL.

``signoff lock`` passed on the working tree after the fold (0 of 80 locked
files missing or changed, with ``signoff/chiniot_lse_fast.limits.toml``
included by ``signoff/chiniot_lse_fast.toml``).
