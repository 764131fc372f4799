Run 031: release 4.1 rebuilt from the later sources, and the CI time
====================================================================

The commits after release 4.1 (22f6b51) change documents, the gate proofs'
scripts and the pin comparison's bad inputs, and none of them should move
the layout. We checked that by building the layout twice from an empty build
folder, each time from synthesis to the final database and the GDS with
``make FLOW_DIR=build/flow FLOW_THREADS=8 gds``, and comparing the final DEF
and the GDS with run 029's. Beside the second build, CI ran on a fresh clone
of the same commit.

Rebuilds
--------

.. list-table::
   :header-rows: 1

   * - build
     - commit
     - cores
     - synthesis
     - to the final database
     - to the GDS
     - final DEF against run 029's
     - GDS sha256
   * - the working checkout, build folder emptied
     - 961af2b
     - 8 (0 to 7)
     - 6 s
     - 1 min 58 s
     - 11 min 43 s
     - identical (``cmp``)
     - 1c0f740e...c29aef2f41b7a
   * - fresh clone beside the working checkout
     - f06f5c7
     - 4 (0 to 3)
     - 5 s
     - 1 min 57 s
     - 10 min 36 s
     - identical (``cmp``)
     - 1c0f740e...c29aef2f41b7a

Both builds give run 029's final DEF (sha256 ac62f566...b670daf0) and GDS
byte for byte, so release 4.1's layout is unchanged by this work. The
synthesized netlist has 26,984 standard cells, 6,424 of them flops, as in
run 029, whose sign-off counts 27,044 with the 60 signal pad cells. Run 030 also rebuilt 961af2b to the final database on its own
cores and read it with sign-off's ``slack`` check at both grades.

CI time
-------

``.ci/run`` installs pytest, checks that the formal tools are on the path,
makes a build folder and runs ``make ci``. We ran it on fresh clones with an
empty HOME, as the landing check does.

.. list-table::
   :header-rows: 1

   * - commit
     - cores
     - beside it
     - steps
     - wall time
   * - e242c4f
     - 11 (0 to 7, 12 to 14)
     - run 030's layout build and sign-off runs on cores 8 to 11, and a pin
       comparison on cores 12 to 14
     - 17 of 17 passed
     - 12 min 41 s
   * - f06f5c7
     - 11 (4 to 14)
     - the second rebuild on cores 0 to 3
     - 17 of 17 passed
     - 10 min 58 s

The largest steps on f06f5c7, in seconds:

.. code-block:: text

   cases                        309   case generator against both committed case sets
   function                     109   sign-off's lock, design, bench, coverage and mutants at 100 MHz
   gate_proofs                   37   five unbounded proofs, four at a time
   pins                          35   28 runs against release 3.0's RTL
   gate_proofs_bad_input         34   nine bad patches, each a counterexample
   pins_bad_input                24   six bad inputs, mutant 8 included
   early_111, early              23, 22
   spares_bad_input              21
   function_111                  12
   flow                          10   synthesis to detailed placement with its checks
   model_tests                    8
   floorplan_bad_input            7
   equivalence                    3
   gate_proofs_depth_bad_input    1   a window miter fixed at 16 entries
   spares, floorplan              1, 1

CI stays well inside 20 minutes, so its steps still run one after the
other. The case generator takes almost half
of it, because it writes both case sets again and compares them byte for
byte.

Not run
-------

Sign-off, the views and the own checks were not run on the rebuilt layouts,
since their DEF and GDS equal run 029's, whose sign-off they are. Both CI
runs shared the machine with other work, so their times are not those of an
idle machine.
