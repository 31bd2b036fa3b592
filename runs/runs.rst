Ondes-PLX runs
==============

Each row is one run of the flow that decided something. Slack is setup slack
at the slow corner (1.08 V, 125 C) with OCV, the long-life derate and the
0.26 ns uncertainty in, as estimated by the placer's wires. Area is standard
cells and macros over the L-shaped core.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS func (ns)
     - TNS func (ns)
     - WNS shift (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - P1
     - 65ce897
     - placement
     - -0.982
     - -1.96
     - +26.76
     - not run
     - not run
     - not run
     - 53.6%
   * - P2
     - 8cb173a
     - placement
     - +0.274
     - 0.00
     - +26.93
     - not run
     - not run
     - not run
     - 53.6%

The records of these runs are ``place_p1.rst`` and ``place_p2.rst``.
