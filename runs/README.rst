Runs
====

Every run of the flow that decided something has a short record beside this file. Runs 02 to 21
and 24 build the eight-bank block, and runs 22, 23, 25 and 26 the 16-bank derivative ``primula16``.
Slack is at the slow corner (SS, 0.63 V, 100 C) in the functional mode, with ideal clocks until the
clock tree is built, 5% OCV and 25 ps of setup uncertainty. Area is that of all cells and
macros, taps included where the run reached them. Cells are standard cells without taps.

============================ ============== ========= ========== ========== ========== ======= ========== =========
Run                          Stage reached  WNS (ps)  TNS (ps)   Hold (ps)  Overflow   DRC     Area (um2) Cells
============================ ============== ========= ========== ========== ========== ======= ========== =========
`01-bank-count`_ (16 banks)  synthesis      -173      n/a        n/a        n/a        n/a     51,488     166,396
`01-bank-count`_ (8 banks)   synthesis      -282      n/a        n/a        n/a        n/a     31,286     106,238
`02-first-placement`_        placement      +13.0     0.0        +24.6      not run    not run 34,829     119,378
`03-scan-enable`_            placement      -184.9    -750,055   not read   not run    not run 35,361     not read
`04-grid-upper-straps`_      power grid     n/a       n/a        n/a        n/a        n/a     n/a        n/a
`05-bank-fences`_            placement      -48.3     -174.5     +11.9      not run    not run 34,883     119,174
`06-scan-flop-sizing`_       placement      +19.5     0.0        +22.5      not run    not run 34,895     118,988
`07-clock-tree`_             clock tree     -58.5     -117.7     +12.6      not run    not run n/a        not read
`08-first-route`_ (clean)    detailed route -43.4     -435       +3.1       230        0       n/a        n/a
`08-first-route`_ (last RTL) detailed route -107.3    -27,193    +14.3      18         312     37,277     137,553
`09-clean-route`_ (run a)    detailed route +0.8      0.0        +1.6       16         0       n/a        139,549
`09-clean-route`_ (run g)    detailed route +20.6     0.0        +2.8       0          0       37,049     133,368
`10-first-signoff`_          sign-off       +1.5      0.0        +0.2       0          0       38,783     147,795
`11-grid-and-tree`_          sign-off       +13.9     0.0        +1.3       1          0       38,833     148,168
`12-port-registers`_         detailed route -3.2      -3.2       +4.7       0          0       not read   not read
`13-eco-setup-margin`_       sign-off       +13.1     0.0        +1.6       0          0       38,798     148,739
`14-clock-balance`_ (run 13) detailed route +6.2      0.0        +2.3       0          0       38,798     148,739
`15-post-freeze-closure`_    detailed route +5.6      0.0        +6.2       1          0       39,755     153,743
`17-clock-leaves`_           detailed route +10.6     0.0        +7.0       5          0       not read   157,178
`18-release`_                sign-off       +10.5     0.0        +6.8       1          0       39,704     152,827
`19-port-regions`_           finish         +11.4     0.0        +6.5       1          0       not read   150,689
`20-clock-eco`_              sign-off       +10.9     0.0        +6.6       1          0       39,668     153,151
`21-port-reference`_         sign-off       +11.9     0.0        +6.6       1          0       39,668     153,115
`22-sixteen-banks`_ (place)  placement      +25.2     0.0        +24.0      not run    not run 64,270     229,532
`22-sixteen-banks`_          finish         -14.7     -571       +5.5       3          0       66,194     252,031
`23-sixteen-bank-tree`_      finish         -2.3      -8.8       +6.5       1          0       66,843     253,357
`24-read-credits`_           sign-off       +10.2     0.0        +6.9       1          0       39,806     154,907
`25-sixteen-bank-credits`_   finish         -10.1     -139.7     +4.5       2          0       67,066     258,456
`26-sixteen-bank-swap`_      finish         -10.2     -73.4      +4.5       2          0       67,066     258,456
============================ ============== ========= ========== ========== ========== ======= ========== =========

Synthesis slack is the synthesis tool's own timing of the netlist with ideal clocks and
fan-out wire loads, before any repair, so it reads far worse than the placed figure. Hold at
placement is read with ideal clocks and means little before the tree. Routed rows give the worst
hold of both corners and the global route's overflow after its first route (runs 17 to 21:
after its last, which the route check reads). Area at synthesis is
the Liberty area, in which the SRAM macros count smaller than their LEF outlines; area after
routing is the placer's design area (cells and macros, no fill), in runs 20 and 21 the placed utilization
of the design figures times the core area.

.. _01-bank-count: 01-bank-count.rst
.. _02-first-placement: 02-first-placement.rst
.. _03-scan-enable: 03-scan-enable.rst
.. _04-grid-upper-straps: 04-grid-upper-straps.rst
.. _05-bank-fences: 05-bank-fences.rst
.. _06-scan-flop-sizing: 06-scan-flop-sizing.rst
.. _07-clock-tree: 07-clock-tree.rst
.. _08-first-route: 08-first-route.rst
.. _09-clean-route: 09-clean-route.rst
.. _10-first-signoff: 10-first-signoff.rst
.. _11-grid-and-tree: 11-grid-and-tree.rst
.. _12-port-registers: 12-port-registers.rst
.. _13-eco-setup-margin: 13-eco-setup-margin.rst
.. _14-clock-balance: 14-clock-balance.rst
.. _15-post-freeze-closure: 15-post-freeze-closure.rst
.. _17-clock-leaves: 17-clock-leaves.rst
.. _18-release: 18-release.rst
.. _19-port-regions: 19-port-regions.rst
.. _20-clock-eco: 20-clock-eco.rst
.. _21-port-reference: 21-port-reference.rst
.. _22-sixteen-banks: 22-sixteen-banks.rst
.. _23-sixteen-bank-tree: 23-sixteen-bank-tree.rst
.. _24-read-credits: 24-read-credits.rst
.. _25-sixteen-bank-credits: 25-sixteen-bank-credits.rst
.. _26-sixteen-bank-swap: 26-sixteen-bank-swap.rst
