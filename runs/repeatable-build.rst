Repeatable build
================

The design is signed off from one clean build, and the release is built afresh, so two
builds of one commit must give the same layout. The clock-root record had read the
latest sink's uneven response to the root spacing as run-to-run variation of the tree
builder. This run tested that directly.

Run
---

Commit 7f80072 was cloned twice into separate folders under ``/var/cache``, each with an
empty build folder, and ``make final eco-top`` ran in both at the same time, with the
pinned 8 threads of the flow (``FLOW_THREADS``). Each took 4 minutes 19 seconds for both
levels, synthesis to the top's ECO and assembled GDS. The builds were then compared with
``scripts/compare_builds.py``, which hashes the file that each stage leaves and reads the
routed figures from the flow's metrics and final clock report:

.. code-block:: text

   == billow_slice
   synthesis                 a37927921e1f2b86  a37927921e1f2b86  same
   floorplan                 27f78dbd26baf818  27f78dbd26baf818  same
   clock tree                bb74a89578a86de0  bb74a89578a86de0  same
   final                     0ad8d0bb15ce50a5  0ad8d0bb15ce50a5  same
   slow view                 0d3730dde5e15bbd  0d3730dde5e15bbd  same
   setup WNS (ps)                     18.5148           18.5148  same
   hold WNS (ps)                      11.1011           11.1011  same
   standard cells                       25897             25897  same
   wire length (um)                    127992            127992  same
   insertion latest, SS (ps)            189.2             189.2  same
   == billow_top
   synthesis                 2839401b45ec4f57  2839401b45ec4f57  same
   clock tree                ba4654b72380975f  ba4654b72380975f  same
   ECO                       dda238cb254152e0  dda238cb254152e0  same
   parasitics after the ECO  87ab26f23ff36382  87ab26f23ff36382  same
   setup WNS (ps)                     20.8868           20.8868  same
   hold WNS (ps)                      5.13394           5.13394  same
   standard cells                       31407             31407  same
   wire length (um)                    268791            268791  same
   insertion latest, SS (ps)            541.7             541.7  same
   PASS: both builds are identical at every stage of both levels

Every stage file of both levels is identical, the DEFs, parasitics and timing views
included, and so is every figure. The slice of run 6, built in an earlier session from
the same slice inputs, also has the same final DEF (``0ad8d0bb15ce50a5``). The figures
above are the flow's own, each level alone. The flat figures are in the port-margins
record.

The comparison fails where the builds differ and names the first stage at which they
part. Against the build of run 6, whose top had other constraints and settings, it
reported the slice identical and the top parting at the floorplan, with setup WNS 20.9
against 9.1 ps.

What keeps the build repeatable
-------------------------------

- Each stage waits on a digest of its inputs' content, so a clean checkout runs every
  stage from the same files whatever their dates.
- The thread count of the flow is pinned at 8. The tree builder, placer and router were
  not run at other counts here, so a build at another count is not known to match.
- The placer and router use their default seeds, which no setting of the project changes.

Not checked
-----------

Builds on another machine, or with another version of the tools, were not compared.
