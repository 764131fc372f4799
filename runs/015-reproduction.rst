Run 015: release 1.1 rebuilt
============================

``make signoff`` ran on a fresh clone of d43130e, beside the working
checkout, with an empty build folder, synthesis included. That commit
changes only documents and the record file since the release commit
714177f, so the build's inputs are those of run 014. It took 42 min 28 s.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS evb: 31 passed; not applicable: frozen, rebuilt, levels
   READBACK PASS: every view agrees with its source
   checks: 17 passed, 0 failed

``record`` compared the run with the record file that run 014 wrote and
found all 17 items equal. The GDS came out byte for byte the same as run
014's, sha256 ``7b85816fef779b3952100ecded0a8b75e46980102036adf1996aec4eb43442d0``,
so the delivered file can be confirmed by a rebuild. The per-port, output and
clock tree tables at slow and the per-port tables at typical and fast are
equal line for line to the committed ones.
