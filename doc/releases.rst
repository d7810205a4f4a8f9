.. ============================================================================
.. releases.rst : released versions of the tnr macro
.. ============================================================================

Releases
========

1. Release list
---------------

Each release of the macro is one commit of this repository. Tags are not
part of a clone, so the commit below identifies a release, and its run
record gives the figures and the sign-off verdicts.

.. list-table:: Releases
   :header-rows: 1
   :widths: 8 10 14 34 34

   * - Release
     - Commit
     - Run
     - Changes
     - Open
   * - 1.0
     - ``d4ba083``
     - ``release_1_0``
     - First hand-off: GDS, netlist, SPEF at SS and FF, abstract LEF,
       Liberty views at SS and FF, stand-alone SDC of both modes, and the
       integration notes. SIGNOFF PASS at level ``tnr`` in ``make signoff``
       and in the release run on the same build.
     - Own checks ``clock_tree`` (35.8 ps against 30 ps),
       ``hold_margin`` (+5.8 ps against 10 ps, SRAM inputs +16.4 ps
       against 20 ps) and ``readback_liberty`` (input slack up to 37 ps
       optimistic on the Liberty views). A rebuild of this commit from an
       empty build folder gives different hand-off views, so ``rebuilt``
       fails there (section 2).

   * - 1.1
     - ``b21ef00``
     - ``release_1_1``
     - Hold ECO on the routed layout of the 1.0 flow (93 flavour swaps, 48 buffers,
       every start cell in place, every signal net routed again), hold at
       FF +12.1 ps and +23.4 ps at the SRAM inputs. Liberty views filled
       from the block's own timing. SDC with fixed reference registers and
       no measured figures. OpenROAD without address-space randomization.
       SIGNOFF PASS with ``frozen`` in ``make signoff`` and in the release
       run on the same build.
     - Own check ``clock_tree`` (35.3 ps against 30 ps). Detailed routing
       not shown to repeat.

   * - 1.2
     - ``de28dfc``
     - ``release_1_2``
     - RTL repairs: a cancel takes priority over a line start in the line
       timers, a DROP keeps the flush running with BUSY 1, and the Cr of an
       odd pixel takes the co-sited luma gain. New layout from an empty
       build folder (180 of 199 pins moved along their edges), hold ECO
       with a check of the repair on the extracted parasitics: 72 swaps, 20
       buffers, hold at FF +12.2 ps and +22.4 ps at the SRAM inputs. SIGNOFF
       PASS with ``frozen`` in ``make signoff`` and in the release
       run on the same build.
     - Own check ``clock_tree`` (35.4 ps against 30 ps). Detailed routing
       not shown to repeat.

2. Reproducing a release
------------------------

A release is rebuilt by ``make signoff`` from a clean checkout of its
commit with an empty ``build`` folder, and then
``signoff run signoff/tnr.toml --release`` on the same build. The thread
counts are fixed in ``flow/settings.mk``.

Release 1.0 does not reproduce exactly. Every stage through global route
repeats its figures, but detailed routing did not give the same wires in
every run, and the hand-off views follow the wires. A rebuild gave Liberty
pin capacitances up to 17% apart and another reference register in both
SDC, so sign-off's ``rebuilt`` check passed only the LEF. A rebuild of the
same stage inputs from an empty build folder gave byte-identical
databases through detailed placement. The clock-tree database differed in
the orientation of one cell (``_099422_``, MX in the release, R180 in the
rebuild), set by ``optimize_mirroring`` at the end of the tree stage, and
detailed routing then began from 13,668 markers where the release had
13,732.

``optimize_mirroring`` depends on the addresses of the database's objects,
which change from run to run while address-space randomization is on. Since
commit ``2278507`` every OpenROAD run of the flow has it turned off
(``setarch -R``). Three runs of the tree stage from one placed database
gave identical databases with it off and a database with one mirrored cell
fewer with it on (run ``determinism``). The stand-alone SDC no longer pick
their reference register by the nearest arrival, which a change of a
fraction of a picosecond could swap. The registers are named in the flow's
settings and checked against the registers' mean arrival. Detailed routing
was not repeated from one database, so the wires are shown to repeat only
by a rebuild whose views ``rebuilt`` compares.
