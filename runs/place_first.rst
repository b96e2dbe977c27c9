================================
Placement: first full placement
================================

The RTL of every unit was in place for the first time. Synthesis gave 141,441 cells
(17,881 um2 of cells, 19,170 flops) and the floorplan sized the core to 247.5 x 155.5 um
at 53.0%. Global placement was timing driven; the placement stage then ran ``repair_design``
and detailed placement, with no timing repair.

The slow corner at placement, with ideal clocks, 5% derates and 30 ps of uncertainty::

    setup WNS -62.2 ps, TNS -1749.4 ps at the slow corner
    u_affine_mv   -62.2   103  u_affine_mv.column[2]$_SDFFE_PP0P_/QN -> u_affine_mv.group_sum[0][65]$_DFFE_PP_/D
    u_ref_fetch    14.3     0  u_ref_fetch.probe[22]$_DFFE_PP_/QN -> u_ref_fetch.skid[29]$_DFFE_PP_/D

Only vector derivation failed. Its worst path runs from the subblock column counter through
about 30 cells of a multiply and a 66-bit sum into ``group_sum`` in one cycle, 1004 ps against
a required 941 ps. Every other unit met timing with at least 13 ps to spare.

The report also showed every SE pin with a slew of 229 ns. Scan enable is held low by case
analysis in the functional mode, and ``repair_design`` leaves constant nets alone, so the
port drove all 19,170 SE pins unbuffered.

Two changes followed. The placement stage frees scan enable while ``repair_design`` runs,
which built a tree of 384 buffers on it, and then runs ``repair_timing -setup`` before
detailed placement. Its effect is in the run table: no failing endpoint at placement, with
83 cells resized, 73 of them to a faster Vt (70 SLVT cells in all).

==========================  ===============  ===============
Figure                      Before           After
==========================  ===============  ===============
setup WNS, slow corner      -62.2 ps         0.0 ps
setup TNS, slow corner      -1749.4 ps       0.0 ps
worst u_affine_mv path      -62.2 ps         +7.7 ps
cells                       138,647          139,050
SLVT cells                  0                70
utilization                 55.9%            56.2%
==========================  ===============  ===============

The vector path stays the one to shorten in the RTL, because the repair spent its margin on
it before any clock tree, wire or hold buffer is in.
