.. ============================================================================
.. determinism.rst : repeat of the clock-tree stage from one database
.. ============================================================================

Repeat of the clock-tree stage
==============================

A clean rebuild of release 1.0 matched the release build byte for byte
through detailed placement, and its clock-tree database differed in the
orientation of one cell. This run repeats the clock-tree stage
(``flow/cts.tcl``, 8 threads) three times from one placed database
(``place.odb`` of the release 1.1 build, commit ``2278507``) and compares the
databases. Two runs had address-space randomization turned off, as every
OpenROAD run of the flow now has (``setarch -R``, ``NO_ASLR`` in
``flow/flow.mk``). One ran without it, as the flow of release 1.0 did.

Cause
-----

``optimize_mirroring`` keeps the nets' bounding boxes in a hash map keyed by
the net's address (its header in OpenROAD, ``dpl/OptMirror.h``), so the
order in which it weighs candidates, and with it the outcome of a tie between
equal wire-length gains, can follow the addresses. Its source was not read
further. The step runs at the end of detailed placement and of the tree
stage. The runs below show that the stage repeats with fixed addresses and
not without them.

Results
-------

The table gives the mirroring count of each run and the first 16 digits of
the database's SHA-256.

.. list-table:: Clock-tree stage from one placed database
   :header-rows: 1

   * - Run
     - Randomization
     - Mirrored instances
     - ``cts.odb``
   * - build of release 1.1
     - off
     - 26,697
     - ``72fe204d78754c2b``
   * - repeat 1
     - off
     - 26,697
     - ``72fe204d78754c2b``, identical
   * - repeat 2
     - on
     - 26,696
     - ``7a8f1a11f7fb7183``, differs

The two runs without randomization gave identical databases, and the run
with it mirrored one instance fewer, the same size of difference as between
the release 1.0 build (26,696) and its rebuild (26,697).

Not checked
-----------

Detailed routing was not repeated from one database, since a route takes
1 h 40 min at 30 GB and only one fits in memory at a time. The release 1.1
views are therefore shown to repeat only as far as ``rebuilt`` in a later
rebuild shows it.

Layout
------

The runs wrote no layout of their own. The compared databases are the
tree stage of the release 1.1 build, whose routed cells by unit are below
(run ``release_1_1``).

.. image:: release_1_1_units.png
