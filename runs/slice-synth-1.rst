===================================
slice-synth-1: cell count and LANES
===================================

The first ORFS synthesis of the complete slice at LANES = 4 (SS, LVT, the
project's flow settings) gave the count below, from the synthesis statistics::

    19188 5.33E+03 cells
    Chip area for module '\mgt_slice': 5329.642580
      of which used for sequential elements: 1036.929600 (19.46%)

An earlier synthesis of the slice RTL before its last units were complete gave
17,842 cells. The specification plans about 24,000 cells a slice and allows
LANES from 2 to 4. Fewer lanes only remove cells, so 4 is the value nearest the
estimate, and it is kept. The slice has 3,556 flops against the 4,200 of the
plan. The planned size is corrected rather than padded: the slice is about
19,200 cells at synthesis and about 22,800 placed instances after repair.

The top level synthesizes to about 24,700 cells against a planned 14,000,
mostly the per-slice copy buffers (4,096 flops), their read multiplexers and
the two 8:1 bus selects.
