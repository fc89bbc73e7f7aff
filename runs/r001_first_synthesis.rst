===================================
R001 First synthesis at full size
===================================

1 Result
========

The first synthesis of the whole engine, with DFA_CONTEXTS = 2, mapped to the
slow-corner Liberty of ASAP7 with the 12 macros as black boxes. The counts per
unit are below (logic cells, buffers and ties aside).

=================== ============ ========== ==========
Unit                Logic cells  Registers  Area um2
=================== ============ ========== ==========
u_cand_queue        5,616        2,190      1,048
u_confirm           5,437        1,442      905
u_vector_buffer     3,994        3,484      1,104
u_expander          2,768        488        437
u_context (each)    2,245        689        401
u_filter            2,169        1,141      428
u_maps              1,385        1,281      402
u_dispatch          1,219        441        229
u_ingress           1,094        261        167
other units         2,700        800        400
Total               33,153       12,912     6,154
=================== ============ ========== ==========

The worst setup path under ideal clocks was -34.7 ps, from
``u_ingress.next_position`` to ``protect_position``, a chain of full adders.
SLVT was 2.8% of cells and 98.4% of flops sat behind a clock gate.

2 Decision on DFA_CONTEXTS
==========================

The specification allows 1 to 3 DFA contexts after trial synthesis, and it
names 12 SRAMs for the engine. The hash banks (4), literal stores
(2) and history banks (4) take 10 of them, so 2 contexts, each with one
256 x 128 table, give exactly the 12 macros named. One context would give 11
and three would give 13.

The cell setting of the limits (96,000) is a ceiling for the synthesized
netlist, and 48,000 placed cells is the size to come nearest. With 2 contexts
the whole layout measured 44,641 placed cells (R005, taps, fill and macros
aside), 3,359 under that size. The two contexts hold 4,495 of those cells,
about 2,250 each. A third context would add about 2,250 cells of its own, its
share of the maps, hold buffers and repair (an estimate of 800 to 1,500), and a
third DFA table (a 256 x 128 macro of 16.72 x 84.0 um), so about 47,500 to 48,200 placed
cells. By cell count alone 3 contexts would come slightly nearer to 48,000,
but they would make 13 macros against the 12 that the specification names.

DFA_CONTEXTS therefore stays at 2, and the confirmed-candidate bound stays at
one per 160 bytes. The design is neither padded nor cut to approach 48,000.

3 Not checked
=============

The counts per unit above come from the synthesis report only. The placed
counts per unit are in the specification's size section, measured on the
signed-off layout. The estimate for 3 contexts was not built.
