===================
R01 First synthesis
===================

The whole RTL was synthesized by the flow's synthesis stage (``make synth``) with PMT_ENTRIES = 64, LVT cells with
SLVT allowed, clock gates from Yosys and DFFHQx4 barred. The statistics report gave the lines below.

::

       50574 2.19E+04 cells
   Chip area for module '\dollarbird_vct': 21911.078200
     of which used for sequential elements: 3966.634800 (18.10%)

The planned size is about 50,000 instances, and the PMT entry count is the parameter that moves it most, at about 186
instances an entry. At 64 entries the count was 574 over the plan; 54 entries would have given about 48,700, 1,300
under. PMT_ENTRIES therefore stays at 64, and the 64x64 payload register file is kept.

Later RTL changes (the restart number and the mutant fixes) took the count to 51,790 at 64 entries. At that size 54
entries would come nearer, at about 49,970. The entry count was not moved again, because the decision belongs to the
first synthesis and the testbench's full-table runs are written for the specified 64 entries.
