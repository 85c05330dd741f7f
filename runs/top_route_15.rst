The fifteenth clean build, release 1.3
======================================

Run top-route-15 is ``make -k -j3 FLOW_THREADS=14 signoff`` in a clean clone of commit 3502e0a, with ``build/`` on an empty folder, started at 15:22. Commit 3502e0a holds the ECO that grows the buffers of its slew repair on long nets and routes the top up to three times (run record "The thirteenth build, release 1.3"), with the views and sign-off configuration of commit a529d22. Fourteen threads a stage, where earlier clean builds took eight, since most of the build runs one stage at a time on a machine of fifteen cores; the thread count is pinned on the command line so that the run repeats.

What it built
-------------

The build is in progress; this record is completed when it ends.
