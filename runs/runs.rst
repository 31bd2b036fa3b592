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

   * - R1
     - 5e8e494
     - routed, GDS
     - +0.473
     - 0.00
     - +23.01
     - +0.020
     - 0
     - 66 router markers at the notch edge
     - 54.9%

   * - R2
     - 9f9aa74
     - routed, GDS, whole sign-off S2
     - +0.509
     - 0.00
     - +22.30
     - +0.071
     - 0
     - 0
     - 54.95%

The records of these runs are ``place_p1.rst``, ``place_p2.rst``,
``route_r1.rst`` and, for the whole sign-off runs on R1 and R2,
``signoff_s1.rst`` and ``signoff_s2.rst``, and ``signoff_s3.rst`` for
``make signoff`` from a clean checkout, which rebuilt R2 exactly. The slack of R2 is the sign-off
command's, with extracted parasitics. Hold is at the fast corner. The area of R1 is measured
after fill, without the fill cells.
