Area by unit of release 1.0
===========================

The release 1.0 RTL (74571aa, unchanged up to 79f57bd) was synthesized with
every module kept after optimization across its borders (``make synth-units``,
four threads), once with ``LANES`` = 2 and once with ``LANES`` = 4, to find
where the cells go before any change. The flat synthesis of the same RTL
(``make synth``) was repeated beside it, and ``scripts/register_enables.py``
counted on its netlist the registers that hold their value through a
multiplexer.

The kept-module netlist has 102,770 cells against 102,758 in the flat one, so
the split by module stands for the flat netlist. With four lanes the same RTL
gives 135,865 cells.

::

    Module                                  Cells  Registers  Inverters  Full adders
    tpmi_sel                              102,770     21,556     23,283        6,852
      search_engine                        53,664     12,193     12,769        2,990
        gram_unit                          27,565      5,391      5,676        1,775
          gram_mac                         12,567      1,628      1,819        1,283
          channel_store (with rotator)     10,256      2,703      2,688          202
        product_buffer                     21,080      5,519      5,620          959
          column_terms                      6,787      1,056      1,122          802
        reciprocal                          3,688        960      1,093          223
      tpmi_lane (each of two)              22,080      4,114      4,374        1,928
        trp_score (each of two)             6,550        846      1,150          857
        local_table                         4,150      1,360      1,385            0

Two cell kinds explain most of the count. Every register is a flip-flop with
an inverted output, and synthesis keeps each register with the polarity of
the RTL, so 15,596 inverters restore the polarity behind flip-flops. Of the
21,556 registers, 11,137 hold their value through a multiplexer on their data
input (10,611 of them an AO32 cell), so a stored bit costs three cells and a
pipeline bit two.

::

    Unit                      Held by a multiplexer   Plain
    u_search.u_pbuf                           4,207   1,312
    u_search.u_gram                           2,769   2,622
    g_lane[0].u_lane                          1,496   2,618
    g_lane[1].u_lane                          1,497   2,617
    u_search.u_recip                              0     960
    u_chan_in                                   642      18
    u_search.u_seq                              110     152
    u_axil                                      194       7
    u_result                                    126      43
    u_counters                                   89      11

Below the unit level the held registers are the product buffer's two banks
(4,207), the lanes' local tables (1,260 each), the channel registers
(1,905) and the stored Gram matrices (864).

A third synthesis of the same RTL let synthesis put a clock gate on every
register enable (the kit's ICGx1, at least eight bits a gate), only to
measure what the hold multiplexers cost. It gave 88,698 cells, 14,072 fewer,
with 1,515 gates for 11,453 bits. The inverters fell from 23,283 to 18,413,
since many of them fed only the multiplexers. That netlist is not used: its
gates have no test enable, and the design's gates stay behind the project's
wrapper.

Diagnosis
---------

The Gram unit finishes a subband's job in 120 cycles, against 392 that two
lanes take to score it, so its multipliers, rotator and reciprocal idle two
thirds of the time. Its first job of a UE, however, lies on the latency from
the last channel beat to the result (12,692 cycles, of which 148 are fixed),
which the testbench checks as an exact number. Sharing the 16 multipliers
over four cycles an entry would stretch that job to about 300 cycles. The
rate is therefore kept, and the area is sought in the storage and in the
multiplier's structure. The specification's section on area by unit gives
the plan.

Not done here: no layout was made of these netlists, and the split of the
layout's extra cells (hold cells, tree and repair buffers) by unit is not
known.
