Runs
====

Every run that decided something has a record in this folder. Figures come
from the stage reports named in each record. Setup figures are at the slow
corner (1.08 V, 125 C), hold figures at the fast corner (1.32 V, -40 C), both
with the flow constraints (``constraints/flow.sdc``). Placement and tree
figures rest on placement wire estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Cells
     - Record
   * - ``syn-1``
     - 122b4a0
     - synthesis
     - estimate 7.10 ns path
     -
     -
     -
     -
     - 2.064
     - 93,478
     - syn-1-trial-synthesis
   * - ``syn-3``
     - fd2656e
     - synthesis
     - estimate met, +0.12
     -
     -
     -
     -
     - 2.118
     - 98,058
     - syn-1-trial-synthesis
   * - ``place-c``
     - fd2656e
     - placement
     - -0.653
     - -47.4
     - not judged
     -
     -
     -
     - 120,328
     - place-1-placement-and-tree
   * - ``place-d``
     - fd2656e
     - clock tree
     - -0.054
     - -0.054
     - +0.100
     -
     -
     -
     - 133,655
     - place-1-placement-and-tree
   * - ``flow-1``
     - 9809983
     - clock tree
     - +0.190
     - 0
     - +0.100
     -
     -
     - 2.777 (placed)
     - 126,762 (placed)
     - place-1-placement-and-tree
   * - ``flow-2``
     - 386c584
     - clock tree
     - +0.061
     - 0
     - +0.100
     -
     -
     - 2.966
     - 134,782
     - place-1-placement-and-tree
