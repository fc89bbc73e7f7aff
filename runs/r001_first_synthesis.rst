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

The plan allows 1 to 3 DFA contexts and asks for the count that comes nearest
48,000 placed cells, which the plan review holds as a ceiling. With 2 contexts
the netlist holds 33,153 cells, and placement brought it to 36,662 (R002).
Adding the clock tree (about 700), hold buffers (up to 4,300 in the plan's
budget) and repair (up to 4,000) gives an estimated 41,000 to 45,000 placed
cells. Each further context adds about 2,300 synthesized cells, a 256 x 128
macro and its hold buffers, so 3 contexts would land near 45,000 to 48,500
and could pass the ceiling. A third 84 um DFA table also does not fit beside
the two that stack on the east edge at this outline. DFA_CONTEXTS stays at 2,
and the confirmed-candidate bound stays at one per 160 bytes.

3 Not checked
=============

The counts per unit come from the synthesis report only. The placed count is
checked again after the clock tree and hold repair.
