01 Bank count from the first synthesis
======================================

The bank count is the one sizing parameter, and we take the value in 8 to 16 whose synthesized
cell count comes nearest the planned 85,000. We synthesized the complete RTL at both ends of the
range with the project's synthesis script at the slow corner.

=========== ========= =========== ====================
NUM_BANKS   Cells     Registers   Liberty area (um2)
=========== ========= =========== ====================
16          166,396   46,245      51,488
8           106,238   29,394      31,286
=========== ========= =========== ====================

Eight banks are nearest, so the design is built with ``NUM_BANKS = 8``. Sixteen banks would also
sit at the 170,000-cell ceiling before any hold buffer, and well above what one sign-off run of
this machine holds in one level.

Cells by unit
-------------

The flat netlist names only registers by their unit, so these counts come from a second run of
the same script with every module kept apart (109,577 cells at 8 banks, 3% above the flat run).

==================== =============== ================ ===========
Unit                 Cells, 8 banks  Cells, 16 banks  Plan
==================== =============== ================ ===========
flow_bank (each)     7,120 to 7,360  7,040 to 7,400   3,200
copy_alloc           13,766          13,775
config_regs          11,527          11,701           about 3,000 flops
copy_sched           5,513           5,599
key_hash             4,479           4,511
mirror_egress        2,974           2,972
record_export        2,958           4,736            3,000
dispatch             2,689           3,096
copy_fill            2,654           2,644
copy_buffer          2,596           2,591
desc_ingress         626             632
verdict_merge        120             121
bus stations         1,364           2,728
top level            227             258
==================== =============== ================ ===========

A bank costs about 7,250 cells, more than twice the plan's 3,200, and the copy path
(copy_alloc, copy_fill, copy_buffer, copy_sched, mirror_egress) takes about 27,500 against a
planned 6,000. That is why the full 16 banks land near twice the planned size.

With 8 banks the floorplan puts banks 0 to 3 in the south row and 4 to 7 in the north row, each
row flush with the west end of the core, because eight tiles in one row (340 um) and the
copy-buffer column would not fit the 342 um core that 58% utilization gives.
