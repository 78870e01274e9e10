Layout runs
===========

Every run from the placed design onwards, with its figures after the last
stage it reached. Runs P1 to P3 are placement trials, timed before the clock
tree. Setup is the worst slack at the slow corner and hold at the fast
corner, from the flow's report on extracted wires once routed, and from the
placement estimates after the clock tree otherwise. Area is the cell area
without fill and taps, and n/a marks a stage that was not reached. Runs that
decided something have a record of their own.

====  ========================  ======================  ==========  ======  ==========  ========  =====================  ============  =================
Run   Level                     Stage reached           Setup       TNS     Hold        Overflow  Router DRC             Area (um2)    Record
====  ========================  ======================  ==========  ======  ==========  ========  =====================  ============  =================
P1    met_ihp                   detailed placement      -2.11 ns    -224    n/a         n/a       n/a                    n/a           placement_guides.rst
P2    met_ihp                   detailed placement      +0.13 ns    0       n/a         n/a       n/a                    n/a           placement_guides.rst
P3    met_asap7                 detailed placement      +72.4 ps    0       +13.4 ps    n/a       n/a                    n/a           placement_guides.rst
1     met_asap7                 clock tree; global      +41.8 ps    0       +10.0 ps    n/a       n/a                    3,893         route_pins.rst
                                route stopped at pins
1     met_ihp                   detailed route          +0.31 ns    0       +0.05 ns    0         1,836                  653,396       route_pins.rst
2     met_asap7                 final views             +46.7 ps    0       +6.7 ps     0         0                      4,082         route_clean.rst
2     met_ihp                   final views             +0.464 ns   0       +0.055 ns   0         0                      654,810       route_clean.rst
3     met_asap7                 final views             +52.0 ps    0       +8.6 ps     0         0                      4,074         asap7_grid.rst
T     met_asap7                 ECO trial on run 2      +46.6 ps    0       +12.0 ps    0         0                      4,164         eco_trial.rst
4     met_asap7                 final views             +39.5 ps    0       +8.0 ps     0         0                      4,094         signoff_run4.rst
4     met_ihp                   final views             +0.291 ns   0       +0.048 ns   0         0                      651,987       signoff_run4.rst
5     met_asap7                 final views             +39.5 ps    0       +8.0 ps     0         0                      4,094         signoff_run5.rst
5     met_ihp                   final views             +0.291 ns   0       +0.048 ns   0         0                      651,987       signoff_run5.rst
P4    met_ihp                   detailed placement      +0.44 ns    0       n/a         n/a       n/a                    n/a           ihp_clock_tree.rst
C1    met_ihp                   clock tree              +0.25 ns    0       +0.05 ns    n/a       n/a                    n/a           ihp_clock_tree.rst
C2    met_ihp                   clock tree              +0.22 ns    0       +0.05 ns    n/a       n/a                    n/a           ihp_clock_tree.rst
C3    met_ihp                   clock tree              +0.22 ns    0       +0.05 ns    n/a       n/a                    n/a           ihp_clock_tree.rst
C4    met_ihp                   clock tree              +0.22 ns    0       +0.05 ns    n/a       n/a                    n/a           ihp_clock_tree.rst
C5    met_ihp                   clock tree              +0.33 ns    0       +0.05 ns    n/a       n/a                    n/a           ihp_clock_tree.rst
C6    met_ihp                   final views             +0.395 ns   0       +0.065 ns   0         0                      647,857       ihp_clock_tree.rst
C7    met_ihp                   clock tree              +0.28 ns    0       +0.05 ns    n/a       n/a                    n/a           ihp_clock_tree.rst
C9    met_ihp                   clock tree              +0.32 ns    0       +0.05 ns    n/a       n/a                    n/a           ihp_clock_tree.rst
C10   met_ihp                   clock tree              +0.20 ns    0       +0.05 ns    n/a       n/a                    n/a           ihp_clock_tree.rst
C11   met_ihp                   clock tree              +0.38 ns    0       +0.05 ns    n/a       n/a                    n/a           ihp_clock_tree.rst
C12   met_ihp                   clock tree              +0.29 ns    0       +0.05 ns    n/a       n/a                    n/a           ihp_clock_tree.rst
6     met_asap7                 final views             +60.4 ps    0       +10.2 ps    0         0                      3,986         scan_order.rst
6     met_ihp                   final views             +0.299 ns   0       +0.051 ns   0         0                      639,772       ihp_clock_tree.rst
7     met_asap7                 final views             +63.5 ps    0       +10.5 ps    0         0                      3,963         release_1_1.rst
E1    met_ihp                   final views             +0.317 ns   0       +0.051 ns   0         0                      n/a           release_1_1.rst
E2    met_ihp                   final views             +0.444 ns   0       +0.065 ns   0         0                      n/a           release_1_1.rst
E3    met_ihp                   final views             +0.445 ns   0       +0.051 ns   0         0                      n/a           release_1_1.rst
7a    met_ihp                   final views             +0.496 ns   0       +0.055 ns   0         0                      647,209       release_1_1.rst
7     met_ihp                   final views             +0.441 ns   0       +0.066 ns   0         0                      643,081       release_1_1.rst
E4    met_ihp                   final views             +0.392 ns   0       +0.057 ns   0         0                      642,934       eco_extraction.rst
E5    met_ihp                   ECO trial on run 7      +0.390 ns   0       +0.062 ns   n/a       0                      643,061       eco_extraction.rst
S1    met_ihp                   final views             +0.528 ns   0       +0.058 ns   0         0                      663,671       spare_cells.rst
S2    met_ihp                   global placement,       n/a         n/a     n/a         n/a       n/a                    n/a           spare_cells.rst
                                spare bound missed
S3    met_ihp                   global placement,       n/a         n/a     n/a         n/a       n/a                    n/a           spare_cells.rst
                                spare bound missed
S4    met_asap7                 final views             n/a         n/a     n/a         n/a       n/a                    n/a           spare_cells.rst
S5    met_asap7                 final views             n/a         n/a     n/a         n/a       n/a                    n/a           spare_cells.rst
S6    met_asap7                 final views             n/a         n/a     n/a         n/a       n/a                    n/a           spare_cells.rst
R0    met_asap7                 metal-only ECO on 8     +94.1 ps    0       +9.2 ps     n/a       0                      4,064         eco_rehearsal.rst
R0    met_ihp                   metal-only ECO on S1    +0.522 ns   0       +0.058 ns   n/a       0                      663,671       eco_rehearsal.rst
8     met_asap7                 final views             +94.1 ps    0       +9.2 ps     0         0                      4,064         spare_cells.rst
8     met_ihp                   final views             +0.426 ns   0       +0.062 ns   0         0                      656,290       spare_cells.rst
R1    met_asap7                 metal-only ECO on 8     +94.1 ps    0       +9.2 ps     n/a       0                      4,064         eco_rehearsal.rst
R1    met_ihp                   metal-only ECO on 8     +0.304 ns   0       +0.062 ns   n/a       0                      656,290       eco_rehearsal.rst
H0    met_asap7                 ECO patch stopped at     n/a         n/a     n/a         n/a       n/a                    n/a           saturated_hard_eco.rst
                                line 107
H1    met_asap7                 metal-only ECO on 8     +93.1 ps    0       +9.1 ps     n/a       0                      4,064         saturated_hard_eco.rst
H1    met_ihp                   metal-only ECO on 8     +0.426 ns   0       +0.062 ns   n/a       0                      656,290       saturated_hard_eco.rst
G1    met_asap7_1120            final views             +42.1 ps    0       +8.9 ps     1         n/k                    4,131         speed_grade_power.rst
G2    met_asap7_1120            final views             +29.5 ps    0       +8.3 ps     n/k       n/k                    4,099         speed_grade_power.rst
G3    met_asap7_1120            final views             +29.5 ps    0       +8.3 ps     n/k       n/k                    4,099         speed_grade_power.rst
G4    met_asap7_1120            final views             +26.5 ps    0       +8.6 ps     n/k       n/k                    n/k           speed_grade_power.rst
G5    met_asap7_1120            final views at 1.0 ns   +43.5 ps    0       n/k         n/k       n/k                    n/k           speed_grade_power.rst
G6    met_asap7_1120            final views             +34.0 ps    0       +9.7 ps     n/k       n/k                    n/k           speed_grade_power.rst
G7    met_asap7_1120            final views             +36.0 ps    0       +10.9 ps    n/k       n/k                    n/k           speed_grade_power.rst
G8    met_asap7_1120            final views             +37.2 ps    0       +8.1 ps     n/k       n/k                    n/k           speed_grade_power.rst
G9    met_asap7_1120            final views             +19.8 ps    0       +10.8 ps    n/k       n/k                    n/k           speed_grade_power.rst
G10   met_asap7_1120            final views             +19.3 ps    0       +10.5 ps    n/k       n/k                    n/k           speed_grade_power.rst
G11   met_asap7_1120            final views             +32.1 ps    0       +10.6 ps    4         0                      4,097         speed_grade.rst
G12   met_asap7_1120            final views             +33.5 ps    0       +10.2 ps    4         n/k                    n/k           speed_grade_power.rst
G13   met_asap7_1120            final views             +27.3 ps    0       +9.3 ps     n/k       n/k                    n/k           speed_grade_power.rst
G14   met_asap7_1120            final views             +36.9 ps    0       +8.6 ps     n/k       n/k                    n/k           speed_grade_power.rst
G15   met_asap7_saturated_hard  final views at 1.0 ns   +46.8 ps    0       +10.3 ps    1         0                      4,076         speed_grade_power.rst
G16   met_asap7_saturated_hard  final views at 1.0 ns   +43.5 ps    0       +9.9 ps     7         0                      4,090         speed_grade_power.rst
G17   met_asap7                 final views at 1.0 ns   +41.7 ps    0       +9.7 ps     1         0                      4,059         speed_grade_power.rst
T0a   met_asap7_1120            ECO trial, no SLVT      +7.6 ps     0       +9.1 ps     n/a       n/a                    4,064         speed_grade_eco.rst
T0b   met_asap7_1120            ECO trial               +32.9 ps    0       +9.1 ps     n/a       n/a                    4,064         speed_grade_eco.rst
T1    met_asap7_1120            timing ECO on H1        +33.0 ps    0       +9.1 ps     n/a       n/a                    4,064         speed_grade_eco.rst
T2    met_asap7_1120            timing ECO on 8         +33.1 ps    0       +9.2 ps     n/a       n/a                    4,064         saturated_tower_rule.rst
W1    met_asap7_wide            final views             +41.6 ps    0       +9.8 ps     0         0                      4,070         wide_derivative.rst
W2    met_asap7_wide            final views             n/k         n/k     n/k         n/k       n/k                    n/k           wide_derivative.rst
W3    met_asap7_wide            final views             n/k         n/k     n/k         n/k       n/k                    4,127         wide_derivative.rst
W4    met_asap7_wide            final views             n/k         n/k     n/k         n/k       n/k                    4,110         wide_derivative.rst
W5    met_asap7_wide            final views             n/k         n/k     n/k         n/k       n/k                    4,087         wide_derivative.rst
W6    met_asap7_wide            final views             n/k         n/k     n/k         n/k       n/k                    4,096         wide_derivative.rst
W7    met_asap7_wide            final views             n/k         n/k     n/k         n/k       n/k                    4,093         wide_derivative.rst
W8    met_asap7_wide            final views             +63.6 ps    0       +13.1 ps    0         0                      4,118         wide_derivative.rst
W9    met_asap7_wide            final views             n/k         n/k     n/k         n/k       n/k                    4,123         wide_derivative.rst
W10   met_asap7_wide            final views             +52.0 ps    0       +5.0 ps     0         0                      4,078         wide_derivative.rst
W11   met_asap7_wide            final views             +51.7 ps    0       +13.2 ps    0         0                      4,103         wide_derivative.rst
W12   met_asap7_wide            final views             +36.7 ps    0       +11.0 ps    0         0                      4,078         wide_derivative.rst
W13   met_asap7_wide            final views             +41.5 ps    0       +13.7 ps    0         0                      4,103         wide_derivative.rst
W14   met_asap7_wide            final views             +36.7 ps    0       +11.0 ps    0         0                      4,078         wide_derivative.rst
W15   met_asap7_wide            final views             +41.5 ps    0       +13.7 ps    0         0                      4,103         wide_derivative.rst
K1    met_asap7_wide            final views, product L  +77.9 ps    0       +9.6 ps     0         0                      4,068         wide_derivative.rst
K2    met_asap7_wide            final views, product L  +38.7 ps    0       +13.7 ps    0         0                      4,095         wide_derivative.rst
W16   met_asap7_wide            final views             +55.5 ps    0       +12.8 ps    0         0                      4,106         wide_derivative.rst
W17   met_asap7_wide            final views             +50.1 ps    0       +13.3 ps    0         0                      4,107         saturated_tower_rule.rst
R2    met_asap7_wide            metal-only ECO on W14   +36.7 ps    0       +11.0 ps    n/a       0                      4,078         wide_derivative.rst
R3    met_asap7_wide            metal-only ECO on W16   +42.5 ps    0       +12.8 ps    n/a       0                      4,106         wide_derivative.rst
R4    met_asap7_wide            metal-only ECO on W17   +50.1 ps    0       +13.3 ps    n/a       0                      4,107         saturated_tower_rule.rst
U1    met_ihp_seu               global placement,       n/a         n/a     n/a         0.100     n/a                    817,616       seu_derivative.rst
                                stopped by its hook
U3    met_ihp_seu               detailed placement      -5.0 ns     -3276   +0.3 ns     0.098     n/a                    777,296       seu_derivative.rst
U4    met_ihp_seu               detailed placement      -0.6 ns     -18.6   +0.3 ns     0.100     n/a                    778,251       seu_derivative.rst
U5    met_ihp_seu               detailed placement      -0.6 ns     -43.4   +0.3 ns     0.100     n/a                    787,491       seu_derivative.rst
U6    met_ihp_seu               detailed placement      -0.8 ns     -412    +0.3 ns     0.099     n/a                    778,608       seu_derivative.rst
U7    met_ihp_seu               detailed placement      -1.2 ns     -407    +0.3 ns     0.099     n/a                    784,062       seu_derivative.rst
U8    met_ihp_seu               detailed placement      -0.5 ns     -84.7   +0.3 ns     0.099     n/a                    784,071       seu_derivative.rst
U9    met_ihp_seu               detailed placement      -0.5 ns     -127    +0.3 ns     0.099     n/a                    784,737       seu_derivative.rst
U10   met_ihp_seu               detailed placement      -1.6 ns     -723    +0.3 ns     0.099     n/a                    785,797       seu_derivative.rst
U11   met_ihp_seu               detailed placement      -2.4 ns     -3834   +0.3 ns     0.099     n/a                    787,069       seu_derivative.rst
U12   met_ihp_seu               detailed placement      -1.2 ns     -1647   +0.3 ns     0.099     n/a                    797,144       seu_derivative.rst
U13   met_ihp_seu               detailed placement      -0.2 ns     -102    +0.3 ns     0.099     n/a                    796,523       seu_derivative.rst
U14   met_ihp_seu               detailed placement      -0.2 ns     -91.2   +0.3 ns     0.099     n/a                    796,928       seu_derivative.rst
U15   met_ihp_seu               detailed placement      -0.1 ns     -20.2   +0.3 ns     0.100     n/a                    798,421       seu_derivative.rst
U16   met_ihp_seu               final views             -0.600 ns   -547    +0.035 ns   104       0                      817,966       seu_derivative.rst
U17   met_ihp_seu               final views             -0.987 ns   -1509   +0.067 ns   67        0                      813,022       seu_derivative.rst
U18   met_ihp_seu               final views             -0.600 ns   -547    +0.035 ns   104       0                      817,966       seu_derivative.rst
U19   met_ihp_seu               final views             -0.600 ns   -547    +0.035 ns   104       0                      817,966       seu_derivative.rst
U20   met_ihp_seu               final views             -0.365 ns   -11.1   +0.057 ns   47        0                      808,201       seu_derivative.rst
U21   met_ihp_seu               final views             -0.064 ns   -0.338  +0.065 ns   61        0                      813,005       seu_derivative.rst
U22   met_ihp_seu               final views             -0.156 ns   -2.25   +0.040 ns   52        0                      811,603       seu_derivative.rst
U23   met_ihp_seu               final views             -0.046 ns   -0.182  +0.057 ns   44        0                      808,488       seu_derivative.rst
U24   met_ihp_seu               final views             -0.028 ns   -0.058  +0.083 ns   34        0                      811,258       seu_derivative.rst
U25   met_ihp_seu               final views             +0.161 ns   0       +0.072 ns   46        0                      813,992       seu_derivative.rst
U26   met_ihp_seu               final views             +0.160 ns   0       +0.076 ns   21        0                      819,619       seu_derivative.rst
U27   met_ihp_seu               final views             +0.130 ns   0       +0.077 ns   38        0                      817,979       seu_derivative.rst
U28   met_ihp_seu               final views             -0.021 ns   -0.021  +0.072 ns   24        0                      816,017       seu_derivative.rst
U29   met_ihp_seu               global route            n/a         n/a     n/a         27        n/a                    not kept      seu_derivative.rst
U30   met_ihp_seu               final views             +0.063 ns   0       +0.076 ns   0         0                      816,164       seu_derivative.rst
U31   met_ihp_seu               final views             +0.063 ns   0       +0.076 ns   0         0                      816,164       seu_derivative.rst
U32   met_ihp_seu               final views             +0.073 ns   0       +0.066 ns   2         0                      812,659       seu_derivative.rst
U33   met_ihp_seu               final views             +0.020 ns   0       +0.073 ns   12        0                      not kept      seu_derivative.rst
U34   met_ihp_seu               final views             +0.078 ns   0       +0.079 ns   1         0                      818,329       seu_derivative.rst
U35   met_ihp_seu               final views             +0.088 ns   0       +0.056 ns   2         0                      818,240       seu_derivative.rst
U36   met_ihp_seu               final views             +0.140 ns   0       +0.053 ns   0         0                      812,630       seu_derivative.rst
U37   met_ihp_seu               final views             +0.140 ns   0       +0.054 ns   0         0                      812,643       seu_derivative.rst
U38   met_ihp_seu               final views             +0.087 ns   0       +0.068 ns   0         0                      821,172       seu_derivative.rst
U39   met_ihp_seu               global placement,       n/a         n/a     n/a         n/a       n/a                    n/a           seu_derivative.rst
                                stopped by its hook
U40   met_ihp_seu               final views             +0.103 ns   0       +0.088 ns   0         0                      826,376       seu_derivative.rst
U41   met_ihp_seu               final views             +0.164 ns   0       +0.090 ns   0         0                      829,985       seu_derivative.rst
U42   met_ihp_seu               final views             +0.102 ns   0       +0.084 ns   0         0                      not kept      seu_derivative.rst
U43   met_ihp_seu               final views             +0.062 ns   0       +0.076 ns   0         0                      not kept      seu_derivative.rst
U44   met_ihp_seu               final views             +0.160 ns   0       +0.077 ns   0         0                      829,261       seu_derivative.rst
U45   met_ihp_seu               final views             +0.012 ns   0       +0.075 ns   0         0                      not kept      saturated_tower_rule.rst
U45a  met_ihp_seu               ECO of four rounds      +0.005 ns   0       +0.074 ns   0         0                      not kept      saturated_tower_rule.rst
U46   met_ihp_seu               final views             +0.165 ns   0       +0.071 ns   0         0                      not kept      saturated_tower_rule.rst
U46a  met_ihp_seu               global placement,       n/a         n/a     n/a         n/a       n/a                    n/a           saturated_tower_rule.rst
                                stopped by its hook
U46b  met_ihp_seu               global placement,       n/a         n/a     n/a         n/a       n/a                    n/a           saturated_tower_rule.rst
                                stopped by its hook
U47   met_ihp_seu               final views             +0.145 ns   0       +0.066 ns   0         0                      not kept      saturated_tower_rule.rst
U48   met_ihp_seu               final views             +0.032 ns   0       +0.070 ns   0         0                      not kept      saturated_tower_rule.rst
U49   met_ihp_seu               final views             +0.163 ns   0       +0.056 ns   0         0                      828,206       saturated_tower_rule.rst
====  ========================  ======================  ==========  ======  ==========  ========  =====================  ============  =================

U1 to U44 are layouts of the IHP derivative with upset protection (record
seu_derivative.rst). U1 to U15 are placement trials, timed with ideal clocks
at the slow corner, whose overflow is the placer's. U16 to U19 carry the
first RTL, U20 to U24 the second, U25 and U26 the third and U27 the frozen
RTL. U28 to U44 are the second job's (record section Changes after the
freeze), U41 and U44 with a whole sign-off, U28 with the sign-off's power,
slack and clock checks. Their setup and
TNS come from the ECO's timer on the sign-off's extraction in the functional
mode, or from the sign-off where it ran (U24's timing, U25, U27, U28, U41 and
U44), and their overflow is the global router's last, in tracks, after the
repair's incremental routes. U29 stopped after global routing, and U39 in
global placement on the spare bound. The cell areas of U29, U33, U42 and U43
were not kept: their logs were overwritten by the next run before they were
read. Trials 2 and 11 of the first placements are not listed, since one was
never timed and the other left no log.

T2, W17, R4 and U45 to U49 are the levels built again on the product's RTL,
without release 1.3's saturated-tower term (record
saturated_tower_rule.rst). U45 to U49 were laid out at 4 to 6 threads.
U45's setup and hold come from the sign-off's slack check, U46's and U47's
too, U45a's and U48's from the ECO's timer, and U49's from its whole
sign-off. U45a is U45's layout through four ECO rounds. U46a and U46b
stopped in global placement with the spare centres aimed at 140 and 145 um
as a hard bound. The cell areas of U45 to U48 were not kept.

Runs C1 to C12 are trials of the IHP clock network on run 5's floorplan, and
P4 a placement trial for them, timed before the tree. Run 6 is C8 on IHP,
built again by ``make final`` (record ihp_clock_tree.rst), and on ASAP7 run 5
with the scan chains ordered by clock-gate group (record scan_order.rst).
Run 7 carries both changes and the RTL with the narrowed clock gating, with
the IHP ECO aiming 0.6 ns past zero in setup and the IHP tree's skew bound
back at 250 ps. It is release 1.1 and the current layout (records
gating_rtl.rst and release_1_1.rst). E1 to E3 are IHP layouts of the
narrowed RTL before the chain lengths were kept by index, with the ECO
aiming 0.02, 0.45 and 0.6 ns past zero in setup; the sign-off read +0.057,
+0.167 and +0.238 ns, which set the aim at 0.6 ns. Run 7a is run 7 with the
skew bound of 300 ps: its whole sign-off passed at 30.334 mW with a skewed
tree of 1,757 buffers, which set the bound back at 250 ps.
E4 is run 7 again from the ECO stage, with the IHP ECO timed on the
sign-off's extraction and aiming 0.16 ns past zero, and its ECO changed
nothing. E5 is a trial of that ECO's repair rounds on the same database with
an aim of 0.40 ns. Its figures are the ECO's own, on the sign-off's
extraction, the incremental route reported no overflow figure, and the
layout was not kept (record eco_extraction.rst).
Run 8 is run 7 with spare-cell clusters in the base layers of both levels
and the IHP ECO of E4, and it is release 1.2 (record spare_cells.rst). S1
is the first IHP layout with spares, still with release 1.1's ECO aim of
0.6 ns. Its whole sign-off, with release 1.1's goals, failed only the
record and read 29.512 mW, over release 1.2's goal. S2 and S3 tried a
spare bound of 100 um on IHP with 43 and 48 clusters and stopped after
global placement with a logic cell 120.5 um and 110.5 um from every
cluster. The first ASAP7 layout with spares is run 8 itself. S4 to S6 are
ASAP7 control layouts with 31 and 33 clusters and with no spare register or
clock gate, kept only for their hold-buffer counts (1,137, 1,078 and 1,152),
which showed that the count follows the placement. R0 is the first try of
the rehearsal patches, on run 8's ASAP7 layout and on S1, before the patches
named the tools' nets by pin; its logic checks passed once the tie nets were
renamed, and the stage's bad-patch cases and a patch of renames and pin
moves on release 1.1's ASAP7 layout ran in the same session. R1 is
the rehearsal of a metal-only ECO on run 8, which rebuilds a register and
five gates of its cone from spares. Its area is run 8's, since the ECO moves
and adds no cell, and its incremental route reports no overflow figure
(record eco_rehearsal.rst). H1 is the ECO of release 1.3 on run 8, which
makes a saturated tower hard in every lane from 72 (ASAP7) and 80 (IHP)
spares, with the same area for the same reason (record
saturated_hard_eco.rst). H0 is its first ASAP7 patch, which stopped before
writing a layout, at a net that lane 2 lacks behind a hold buffer; the IHP patch of
the same try ran through and equals H1's.

Runs G1 to G14 are layouts of the ASAP7 speed grade at 892.8 ps on release
1.3's function (record speed_grade_power.rst), each from the netlist
onwards. G1 takes a netlist synthesised at 892.8 ps, the others that of
1.0 ns. G5 is a control at 1.0 ns, and G3 equals G2. G11 is the level's
layout, which ``make final`` builds (record speed_grade.rst). Their
overflow is the global route's last figure in tracks, which the detailed
router cleared, and n/k marks a figure that was not kept before the next
run overwrote the layout.

Runs G15 to G17 are controls at 1.0 ns on the product's flow, for the
cause of the fresh layout's extra power (record speed_grade_power.rst). G15
is the level ``met_asap7_saturated_hard``, the patched netlist laid out
afresh with the product's settings, G16 is G15 with 33 spare clusters,
which gives G5's layout again, and G17 is run 8's netlist with 33 spare
clusters. Their overflow is the global route's last figure in tracks, which
the detailed router cleared.

Run T1 is the speed grade of release 1.5: H1's ASAP7 database closed again
at 892.8 ps by threshold-voltage swaps alone (record speed_grade_eco.rst). T0a
and T0b are the first trials of the stage on H1, in a scratch folder and
timed by the stage itself: T0a found no SLVT cell in H1's database and
stopped after its LVT round, and T0b took four RVT cells straight to SLVT
(design review rows 52 and 53).
It routes nothing, so it has no overflow or router figure, and the
sign-off's routing check found its wires clean. The runs of release 1.5
keep these further figures, each from the run's own reports before the
next run. G15 to G17 are at 1.0 GHz, and their sign-off ran only its power,
slack and clock checks.

====  ========================  =========  =========  ========  =========  =========  ============  =====================
Run   Level                     Setup,     Hold,      Power     Cell area  Root-tree  Changed       Record
                                sign-off   sign-off                        buffers    cells
====  ========================  =========  =========  ========  =========  =========  ============  =====================
G15   met_asap7_saturated_hard  +52.1 ps   +10.3 ps   5.184 mW  4,076 um2  35         n/a, fresh    speed_grade_power.rst
G16   met_asap7_saturated_hard  +49.4 ps   +9.2 ps    5.359 mW  4,090 um2  63         n/a, fresh    speed_grade_power.rst
G17   met_asap7                 +51.8 ps   +9.6 ps    5.103 mW  4,059 um2  39         n/a, fresh    speed_grade_power.rst
T1    met_asap7_1120            +36.3 ps   +9.1 ps    5.697 mW  4,064 um2  38         173 swaps     speed_grade_eco.rst
====  ========================  =========  =========  ========  =========  =========  ============  =====================

Runs W1 to W15 are layouts of the derivative ``met_asap7_wide`` in its own
outline, and K1 and K2 controls with the same netlist and flow in the
product's L (record wide_derivative.rst). W1 is the first, with the tree
builder's own root. W2 to W9 are trials of the project's clock root, each
with the hook as it stood then: W2 to W7 step the hook, W8 is its last form
with a hold aim of 10 ps, and W9 is W8 with 33 spare clusters. W10 to W13
add the weight on the clock-gate nets, W11 to W13 with the hold aim of
10.6 ps, W13 at 33 clusters. W14 is the committed flow, built by ``make
final``, and its DEF equals W12's. W15 is W14 with 33 spare clusters. K1 is
W1's flow and K2 W14's in the product's L; K2 built again with the committed
files gave the same figures. W2 to W9 were run in a scratch folder that
kept only the sign-off's reports and power breakdowns, and n/k marks the
flow's figures that the next trial overwrote; W2's power check failed on a
name clash of the first hook, so it has no power. Overflow is the global
route's last figure, which its extra iterations cleared in every run. All
figures below are the sign-off's (``--only power,slack,clocks``) and the
power breakdown's.

====  =========  =========  ========  =======================  ======  =========  =========  =====  =======
Run   Setup,     Hold,      Power     Clock, registers,        Cells   Root-tree  Root nets  Wire   Hold
      sign-off   sign-off             hold, logic (mW)                 buffers    to gates   (mm)   buffers
====  =========  =========  ========  =======================  ======  =========  =========  =====  =======
W1    +50.5 ps   +10.4 ps   5.161 mW  1.456 2.529 0.060 1.116  21,569  46         36         104.1  1,125
W2    +46.5 ps   +8.3 ps    n/a       n/a                      n/k     n/k        n/k        n/k    n/k
W3    +47.9 ps   +9.4 ps    5.192 mW  1.455 2.534 0.091 1.112  21,979  22         14         105.2  1,450
W4    +37.7 ps   +10.7 ps   5.159 mW  1.409 2.531 0.104 1.115  21,830  22         14         105.0  1,495
W5    +42.5 ps   +8.9 ps    5.116 mW  1.379 2.528 0.093 1.116  21,725  21         14         104.7  1,371
W6    +64.9 ps   +6.0 ps    5.115 mW  1.373 2.529 0.095 1.118  21,770  22         15         104.8  1,440
W7    +72.9 ps   +5.0 ps    5.108 mW  1.367 2.531 0.092 1.118  21,725  21         15         104.7  1,405
W8    +74.9 ps   +12.7 ps   5.123 mW  1.368 2.531 0.106 1.118  22,036  21         15         105.2  1,716
W9    +46.2 ps   +12.6 ps   5.086 mW  1.328 2.529 0.114 1.116  22,156  21         15         104.8  1,806
W10   +61.3 ps   +5.5 ps    5.047 mW  1.298 2.534 0.096 1.119  21,655  22         15         104.6  1,306
W11   +61.1 ps   +13.0 ps   5.071 mW  1.299 2.534 0.118 1.119  21,979  22         15         105.1  1,630
W12   +52.3 ps   +10.7 ps   5.036 mW  1.287 2.529 0.096 1.125  21,743  21         15         104.3  1,287
W13   +52.2 ps   +12.8 ps   5.057 mW  1.283 2.534 0.117 1.123  22,070  21         15         105.2  1,667
W14   +52.3 ps   +10.7 ps   5.036 mW  1.287 2.529 0.096 1.125  21,743  21         15         104.3  1,287
W15   +52.2 ps   +12.8 ps   5.057 mW  1.283 2.534 0.117 1.123  22,070  21         15         105.2  1,667
K1    +87.0 ps   +9.7 ps    5.201 mW  1.500 2.538 0.065 1.100  21,456  61         40         101.5  1,099
K2    +52.6 ps   +13.2 ps   5.058 mW  1.311 2.542 0.113 1.092  21,984  21         15         102.4  1,714
====  =========  =========  ========  =======================  ======  =========  =========  =====  =======

Release 1.7 traced W14's port clock skew and replaced it by W16, whose clock
root takes a widely spread gate one trunk level earlier, and rehearsed the
derivative's spares (record Derivative for a wider link receiver, sections
Port clock skew and Spare rehearsal). R2 is the rehearsal's first run, on
W14, and R3 the rehearsal on W16, built by ``make eco``. Port skew is the
sign-off's distance of the port registers from the mean clock arrival at
the slow, typical and fast corners. TNS is 0 in every run. Other figures as
above, from the sign-off (``--only power,slack,clocks`` for W16 first, and
the whole sign-off for each) and ``make power-breakdown``.

====  =========  =========  ========  =======================  ================  ======  =========  =========  =====  =======
Run   Setup,     Hold,      Power     Clock, registers,        Port skew (ps)    Cells   Root-tree  Root nets  Wire   Hold
      sign-off   sign-off             hold, logic (mW)         slow typ. fast            buffers    to gates   (mm)   buffers
====  =========  =========  ========  =======================  ================  ======  =========  =========  =====  =======
W14   +52.3 ps   +10.7 ps   5.036 mW  1.287 2.529 0.096 1.125  38.8 26.7 20.3    21,743  21         15         104.3  1,287
W16   +62.8 ps   +12.9 ps   5.063 mW  1.289 2.532 0.118 1.124  17.9 12.4 9.5     22,133  21         15         105.1  1,691
R2    +49.9 ps   +10.7 ps   5.036 mW  1.287 2.529 0.096 1.124  38.8 26.7 20.3    21,743  21         15         104.4  1,287
R3    +43.9 ps   +12.9 ps   5.063 mW  1.289 2.532 0.118 1.124  17.9 12.4 9.5     22,133  21         15         105.2  1,691
====  =========  =========  ========  =======================  ================  ======  =========  =========  =====  =======

Run 4 is run 3 (ASAP7) and run 2 (IHP) again, with the same settings, on the
RTL that holds a column taken in a stalled cycle back for one cycle and keeps
the input closed behind a read. Run 5 is run 4 with the box side of the
outline fixed as a setting of the flow. Its DEF, netlist and SPEF equal run
4's on both levels, and it is release 1.0.

Sign-off figures on the final DEF and GDS (setup at the slow corner, hold at the
fast one, clock slew at the typical one):

==============  ===  =========  =========  ==========  =========  ===========
Level           Run  Setup      Hold       Clock slew  Port skew  Checks
==============  ===  =========  =========  ==========  =========  ===========
met_asap7       2    +52.0 ps   +6.3 ps    41 ps       7.0 ps     drc fails
met_ihp         2    +0.299 ns  +0.046 ns  79 ps       79 ps      items pass
met_asap7       3    +60.9 ps   +7.8 ps    42 ps       11.2 ps    items pass
met_asap7       4    +44.1 ps   +7.6 ps    42 ps       8.0 ps     items pass
met_ihp         4    +0.224 ns  +0.040 ns  75 ps       98 ps      items pass
met_asap7       5    +44.1 ps   +7.6 ps    42 ps       8.0 ps     SIGNOFF PASS
met_ihp         5    +0.224 ns  +0.040 ns  75 ps       98 ps      SIGNOFF PASS
met_ihp         6    +0.205 ns  +0.050 ns  96 ps       106 ps     some checks
met_asap7       6    +69.9 ps   +9.6 ps    n/a         13.7 ps    some checks
met_asap7       7    +66.5 ps   +10.2 ps   37 ps       10.7 ps    SIGNOFF PASS
met_ihp         7    +0.331 ns  +0.058 ns  103 ps      59 ps      SIGNOFF PASS
met_ihp         S1   +0.487 ns  +0.055 ns  99 ps       70 ps      record fails
met_asap7       8    +102.6 ps  +9.1 ps    41 ps       12.0 ps    SIGNOFF PASS
met_ihp         8    +0.294 ns  +0.056 ns  99 ps       71 ps      SIGNOFF PASS
met_ihp         E4   +0.332 ns  +0.058 ns  n/a         n/a        some checks
met_asap7       H1   +100.2 ps  +9.1 ps    41 ps       12.0 ps    SIGNOFF PASS
met_ihp         H1   +0.294 ns  +0.056 ns  99 ps       69 ps      SIGNOFF PASS
met_asap7_1120  G11  +38.8 ps   +10.3 ps   39 ps       18.6 ps    SIGNOFF OPEN
==============  ===  =========  =========  ==========  =========  ===========

The checks run were slack, electrical, clocks, placement, routing, antenna,
grid, drc and lvs. "Items pass" means that every item of every one of them
passed, and each failed only because the open-items list still named it.
The whole sign-off of run 4 then passed on both levels (signoff_run4.rst),
and that of run 5 passed again under the final limits (signoff_run5.rst).
The release sign-off of run 5 passed on both levels too (release_1_0.rst).
``make signoff`` in a clean clone of the release commit rebuilt run 5 with the
same hand-off files and figures, and passed (release_1_0.rst). Run 6 has so
far passed only the slack, electrical, clocks, placement, routing, antenna and
power checks, each run on its own (ihp_clock_tree.rst).
Run 6 on ASAP7 passed the slack, clocks and power checks, each run on its
own (scan_order.rst). The whole sign-off of run 7 passed on both levels
with the record renewed (release_1_1.rst).
E4 passed the slack and electrical checks, each run on its own
(eco_extraction.rst). The whole sign-off of G11, the speed grade, passed every
check but the power goal, which is open (speed_grade.rst).
The whole sign-off of run 8 passed on both levels with the record renewed
(spare_cells.rst).

Power, cells and clock tree
---------------------------

The runs of releases 1.1 and 1.2 with the figures that they set out to
change. Power is the sign-off's workload power at the typical corner in
``func``, and the buffers, clock wire (routed centre lines) and hold buffers
come from ``make power-breakdown`` on the same data. Clock skew and the mean
clock arrival at the slow corner are the sign-off's. Spares counts the
clusters and, in parentheses, the spare cells among the placed cells.

=========  ===  ========  ======  ======  =====  ========  ========  ======  ========  ===========
Level      Run  Power     Placed  Hold    Clock  Clock     Clock     Skew    Arrival   Spares
                          cells   bufs    bufs   wire      power
=========  ===  ========  ======  ======  =====  ========  ========  ======  ========  ===========
met_asap7  5    5.678 mW  22,132  2,556   322    11.45 mm  1.60 mW   19 ps   237 ps    none
met_asap7  6    5.494 mW  20,658  1,134   309    11.39 mm  1.43 mW   29 ps   226 ps    none
met_asap7  7    5.061 mW  20,531  1,045   352    11.62 mm  1.38 mW   22 ps   227 ps    none
met_asap7  8    5.070 mW  21,438  1,251   319    11.97 mm  1.37 mW   25 ps   223 ps    32 (736)
met_ihp    5    33.76 mW  29,433  105     1,314  181.8 mm  9.25 mW   176 ps  1.319 ns  none
met_ihp    6    31.13 mW  29,460  227     1,240  114.0 mm  6.65 mW   193 ps  1.417 ns  none
met_ihp    7    28.89 mW  29,651  238     1,339  121.7 mm  6.28 mW   177 ps  1.499 ns  none
met_ihp    8    29.28 mW  30,528  220     1,272  121.4 mm  6.60 mW   170 ps  1.387 ns  43 (1,032)
=========  ===  ========  ======  ======  =====  ========  ========  ======  ========  ===========

ASAP7's run 6 figures come from ``signoff run --only slack,clocks,power``,
IHP's from ``--only power`` with slack, clocks, electrical, placement,
routing and antenna run apart; runs 5, 7 and 8 from whole runs.
