=======
CI runs
=======

Each line is a clean clone of the named commit, run through ``.ci/run`` (``make ci``)
with an empty HOME on the project's machine. Every one printed ``ci: 19 passed, 0
failed`` except the clone of ``ff3df57``, and from ``3a6bfb4`` on, whose ci has a
twentieth step (antenna-strict-bad), ``ci: 20 passed, 0 failed``. The time is the wall time of the whole run,
and other runs often shared the machine.

.. list-table::
   :header-rows: 1
   :widths: 12 10 58

   * - Commit
     - Minutes
     - Notes
   * - ``0ed4c20``
     - 18
     - other runs on the machine
   * - ``ff3df57``
     - (failed)
     - failed early-chip on the ring inputs' minimum delay and check-routed on the chain tracer, both fixed in the next commit
   * - ``0f7129a``
     - 35
     -
   * - ``b7b2a1a``
     - 41
     - the flow of release 1.0; the top's mutants took 25 minutes
   * - ``84a3420``
     - 46
     - a new machine, with both levels being built beside it
   * - ``1e836b8``
     - 40
     - the run 13 record, beside another build and its sign-off
   * - ``4ac46f2``
     - 45
     - the run 14 record, whose placement changes CI runs, beside an ECO run of the top
   * - ``544431e``
     - 44
     - the ECO flow of run 17, beside an ECO run and a sign-off run of the top
   * - ``c2823e5``
     - 40
     - the run 17 record
   * - ``761e2c5``
     - 38
     - the ECO flow of run 18 and its pending rows, beside sign-off runs of the top
   * - ``e6af239``
     - 39
     - the commit of release 1.1's run, beside that run and a rebuild of the top
   * - ``15e8cec``
     - 28
     - the gated RTL and the flow on sign-off's Liberty, beside the top's sign-off run
   * - ``c585739``
     - 30
     - the lockup placement of run 19's mend and the run 19 record, beside a rebuild of both levels
   * - ``a24a44b``
     - 42
     - the repairs of review cases 37 to 40 with their tests, beside run 20's builds of the top
   * - ``077c0b7``
     - 44
     - the SNR band blockage and the run 20 record, beside a build of the top
   * - ``f0a25ac``
     - 41
     - the detector tail's placement region and the soft blockages on the gaps between the pairs, whose placement CI runs, beside run 21's global route of the top
   * - ``e585e79``
     - 39
     - the final global-route session's chain removal and the test clock stage of run 21, beside run 21's sign-off run
   * - ``029544a``
     - 39
     - the ECO's drive-2 macro input registers of run 22, beside run 22's test clock and final stages and its sign-off run
   * - ``3a6bfb4``
     - 67
     - the pad straps of review case 47, the block diodes of case 48 and the layout checks, whose antenna-strict-bad step CI runs; beside run 23's clock tree and repair session on a new machine
   * - ``8066b49``
     - 64
     - the block diodes moved after the timing repairs, beside run 23's ECO, test clock and final stages
   * - ``18f3416``
     - 59
     - the ECO's global routes for the test clock stage, the guide check, the remake of a net left without wires and the ECO's slew split (review cases 49 and 50); beside run 24's ECO, test clock and final stages and a trial of the test clock stage
   * - ``ccd7d77``
     - 61
     - run 24's record, review cases 49 to 51 and the README; beside sign-off's record run on run 24
