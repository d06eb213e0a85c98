Runs
====

Every flow run that decided something. Slack is in ps, setup at the slow corner
(SS, 0.63 V, 100 C) and hold at the fast corner (FF), with 5% derates, 10% on
the typical-only SRAM views, 30 ps setup and 8 ps hold uncertainty. Clocks are
ideal before the tree. Overflow is global-route overflow, DRC the detailed
router's count. Records of the runs are in the files named in the last column. The commit
column names the RTL that was run. The stage scripts of ``top-groute-3`` and
``top-hold-1`` are those of commit f8c2ee9, and those of ``part-cts-2`` onwards
are committed with this table. The partition runs from ``part-place-3`` on
used the stage scripts of commits b578bcc to e33948d, and the top runs from
``top-place-3`` on those of 90b73e2.

============== ======= ========= ============= ======= ======== ====== ========== ===== =============== ==========================
run            commit  level     stage         WNS     TNS      hold   overflow   DRC   area            record
============== ======= ========= ============= ======= ======== ====== ========== ===== =============== ==========================
part-place-1   9a9b886 hpe_part  placement     +1.6    0        -14.5  not run    --    53.5% of core   part-trial-placement.rst
part-place-2   cf85ed8 hpe_part  placement     -1.9    -10.2    -5.9   not run    --    53.3% of core   part-trial-placement.rst
part-cts-1     cf85ed8 hpe_part  clock tree    -4.9    -158     -4.0   not run    --    57.0% of core   part-trial-placement.rst
part-groute-1  cf85ed8 hpe_part  global route  -70.8   -23,100  -4.9   0          --    57.0% of core   part-trial-placement.rst
part-cts-2     109b372 hpe_part  clock tree    -4.3    -16      -8.6   not run    --    56.9% of core   part-clock-tree-2.rst
part-cts-3     109b372 hpe_part  clock tree    -16.4   -352     +2.5   not run    --    57.2% of core   part-clock-tree-2.rst
part-groute-2  109b372 hpe_part  global route  -9.2    -61      +4.7   0          --    57.6% of core   part-clock-tree-2.rst
part-route-1   109b372 hpe_part  detail route  --      --       --     --         14    57.6% of core   part-clock-tree-2.rst
part-place-3   109b372 hpe_part  placement     -1.3    -2.0     -5.9   not run    --    53.6% of core   part-route-2.rst
part-cts-4     109b372 hpe_part  clock tree    -8.7    -55.6    +6.6   not run    --    56.1% of core   part-route-2.rst
part-groute-4  109b372 hpe_part  global route  -1.8    -1.8     +6.9   0          --    56.2% of core   part-route-2.rst
part-route-2   109b372 hpe_part  detail route  --      --       --     --         15    56.2% of core   part-route-2.rst
part-route-3   109b372 hpe_part  detail route  --      --       --     --         15    56.2% of core   part-route-2.rst
part-final-1   109b372 hpe_part  sign-off      -47.6   -1,715   -1.7   --         4     56.2% of core   part-route-2.rst
part-place-4   109b372 hpe_part  placement     -1.9    -2.3     -13.3  not run    --    53.6% of core   part-route-4.rst
part-cts-5     109b372 hpe_part  clock tree    -9.0    -58.8    +6.6   not run    --    56.2% of core   part-route-4.rst
part-groute-5  109b372 hpe_part  global route  -18.0   -1,187   +8.0   0          --    56.4% of core   part-route-4.rst
part-route-4   109b372 hpe_part  detail route  --      --       --     --         55    56.4% of core   part-route-4.rst
part-final-2   109b372 hpe_part  sign-off      -35.4   -4,705   -5.9   --         39    56.4% of core   part-route-4.rst
part-eco-2     109b372 hpe_part  ECO, stopped  --      --       --     --         --    56.4% of core   part-route-4.rst
part-groute-6  109b372 hpe_part  global route  -25.5   -2,275   +16.9  0          --    59.2% of core   part-route-4.rst
part-groute-7  109b372 hpe_part  global route  -44.0   -1,563   +16.1  0          --    59.3% of core   part-route-4.rst
part-groute-8  109b372 hpe_part  global route  -18.3   -1,038   +10.8  0          --    56.7% of core   part-route-4.rst
part-groute-9  109b372 hpe_part  global route  -18.3   -1,159   +3.5   0          --    57.0% of core   part-route-4.rst
top-place-1    cf85ed8 hpe_top   placement     -263.1  -72,263  +10.4  96,769     --    37,134 cells    top-trial-placement.rst
top-place-2    109b372 hpe_top   placement     +0.4    0        +11.7  not run    --    35,791 cells    top-trial-placement.rst
top-groute-3   109b372 hpe_top   global route  +0.4    0        +11.7  9,794      --    35,824 cells    top-route-clock-1.rst
top-hold-1     109b372 hpe_top   clock tree    -88.0   -2,615   +2.1   not run    --    40,290 cells    top-route-clock-1.rst
top-place-3    348c30c hpe_top   placement     -6.3    -6.3     +14.6  not run    --    35,401 cells    top-route-2.rst
top-hold-2     348c30c hpe_top   clock tree    -66.8   -1,412   +4.5   not run    --    40,406 cells    top-route-2.rst
top-groute-4   348c30c hpe_top   global route  -358.5  -34,200  --     21         --    40,406 cells    top-route-2.rst
top-final-1    348c30c hpe_top   sign-off      -444.6  -58,180  -160.9 21         1,930 40,406 cells    top-route-2.rst
top-place-4    348c30c hpe_top   placement     -37.2   -45.5    --     not run    --    85% of die      top-route-3.rst
top-hold-3     348c30c hpe_top   clock tree    -60.1   -1,438   +2.9   not run    --    85% of die      top-route-3.rst
top-balance-1  348c30c hpe_top   global route  -240.9  -31,084  --     19         --    85% of die      top-route-4.rst
top-groute-6   348c30c hpe_top   global route  -75.7   -1,214   --     23         --    85% of die      top-route-4.rst
top-route-4    348c30c hpe_top   detail route  --      --       --     --         888   85% of die      top-route-4.rst
top-eco-1      348c30c hpe_top   ECO, stopped  --      --       -99.7  --         --    85% of die      top-route-4.rst
top-final-2    348c30c hpe_top   sign-off      -61.3   -864     -99.7  23         890   85% of die      top-route-4.rst
top-place-5    348c30c hpe_top   placement     +1.4    0        --     not run    --    84% of die      top-route-5.rst
top-hold-4     348c30c hpe_top   clock tree    -59.7   -1,263   +2.9   not run    --    85% of die      top-route-5.rst
top-balance-2  348c30c hpe_top   global route  -309.5  -35,201  --     26         --    85% of die      top-route-5.rst
top-groute-7   348c30c hpe_top   global route  -347.2  -31,002  --     23         --    85% of die      top-route-5.rst
top-groute-8   348c30c hpe_top   global route  -100.3  -2,050   --     23         --    85% of die      top-route-5.rst
part-groute-10 109b372 hpe_part  global route  -28.5   -41      +10.8  0          --    56.8% of core   part-route-5.rst
part-route-5   109b372 hpe_part  detail route  --      --       --     --         264   56.8% of core   part-route-5.rst
part-final-3   109b372 hpe_part  sign-off      -52.9   -966     -5.0   --         244   56.8% of core   part-route-5.rst
top-balance-3  348c30c hpe_top   global route  -309.5  -35,201  --     26         --    85% of die      top-route-6.rst
top-groute-9   348c30c hpe_top   global route  -66.0   -2,119   -346.2 27         --    85% of die      top-route-6.rst
top-balance-4  348c30c hpe_top   global route  -309.5  -35,201  --     26         --    85% of die      top-route-6.rst
top-groute-10  348c30c hpe_top   global route  -116.3  -2,373   -111.8 23         --    85% of die      top-route-6.rst
top-route-6    348c30c hpe_top   detail route  --      --       --     --         1,213 85% of die      top-route-6.rst
top-final-3    348c30c hpe_top   sign-off      -126.9  -1,442   -111.7 23         1,233 85% of die      top-route-6.rst
part-place-5   109b372 hpe_part  placement     -1.9    -2.3     -13.3  not run    --    53.6% of core   part-route-6.rst
part-cts-6     109b372 hpe_part  clock tree    -6.7    -23.9    +6.6   not run    --    56.0% of core   part-route-6.rst
part-groute-11 109b372 hpe_part  global route  -4.6    -12.9    +10.9  0          --    56.7% of core   part-route-6.rst
part-route-6   109b372 hpe_part  detail route  --      --       --     --         10    56.7% of core   part-route-6.rst
part-final-4   109b372 hpe_part  sign-off      -18.0   -182     +4.1   --         0     56.7% of core   part-route-6.rst
part-eco-3     109b372 hpe_part  ECO           --      --       --     --         0     56.7% of core   part-route-6.rst
part-final-5   109b372 hpe_part  sign-off      -24.2   -584     +6.4   --         0     56.7% of core   part-route-6.rst
top-place-6    348c30c hpe_top   placement     +0.9    0        --     not run    --    84% of die      top-route-7.rst
top-hold-5     348c30c hpe_top   clock tree    -62.6   -1,345   +4.3   not run    --    85% of die      top-route-7.rst
top-balance-5  348c30c hpe_top   global route  -238.3  -22,573  --     26         --    85% of die      top-route-7.rst
top-groute-11  348c30c hpe_top   global route  -122.3  -1,544   -120.7 30         --    85% of die      top-route-7.rst
top-ghold-3    348c30c hpe_top   global route  --      --       -66.2  53         --    85% of die      top-route-7.rst
top-route-7    348c30c hpe_top   detail route  --      --       --     --         371   85% of die      top-route-7.rst
top-final-4    348c30c hpe_top   sign-off      -204.5  -9,949   -109.9 53         414   85% of die      top-route-7.rst
part-place-6   109b372 hpe_part  placement     -1.4    -4.2     -13.8  not run    --    53.6% of core   part-route-7.rst
part-cts-7     109b372 hpe_part  clock tree    -4.2    -4.4     +7.7   not run    --    55.9% of core   part-route-7.rst
part-groute-12 109b372 hpe_part  global route  -101.1  -896     +10.3  0          --    56.6% of core   part-route-7.rst
part-route-7   109b372 hpe_part  detail route  --      --       --     --         10    56.6% of core   part-route-7.rst
part-eco-4     109b372 hpe_part  ECO           --      --       --     --         0     56.6% of core   part-route-7.rst
part-final-6   109b372 hpe_part  sign-off      -36.9   -511     -6.8   --         0     56.6% of core   part-route-7.rst
part-eco-5     109b372 hpe_part  ECO           --      --       --     --         0     56.6% of core   part-route-7.rst
part-final-7   109b372 hpe_part  sign-off      -36.9   -511     -6.8   --         0     56.6% of core   part-route-7.rst
top-place-7    348c30c hpe_top   placement     +1.4    0        --     not run    --    84% of die      top-route-8.rst
top-hold-6     348c30c hpe_top   clock tree    -73.4   -1,805   +4.9   not run    --    84% of die      top-route-8.rst
top-balance-6  348c30c hpe_top   global route  -203.8  -20,606  --     39         --    85% of die      top-route-8.rst
top-groute-12  348c30c hpe_top   global route  -89.6   -1,251   -90.6  30         --    85% of die      top-route-8.rst
top-ghold-4    348c30c hpe_top   global route  -152.1  -5,150   +8.8   39         --    85% of die      top-route-8.rst
top-place-8    348c30c hpe_top   placement     +1.4    0        --     not run    --    84% of die      top-route-8.rst
top-hold-7     348c30c hpe_top   clock tree    -65.1   -1,530   +4.9   not run    --    84% of die      top-route-8.rst
top-balance-7  348c30c hpe_top   global route  -343.0  -20,832  --     35         --    85% of die      top-route-8.rst
top-groute-13  348c30c hpe_top   global route  -144.0  -788     -96.3  28         --    85% of die      top-route-8.rst
top-ghold-5    348c30c hpe_top   global route  -54.4   -1,122   +6.5   32         --    85% of die      top-route-8.rst
top-place-9    348c30c hpe_top   placement     +1.4    0        --     not run    --    84% of die      top-route-9.rst
top-hold-8     348c30c hpe_top   clock tree    -65.1   -1,530   +4.9   not run    --    84% of die      top-route-9.rst
top-balance-8  348c30c hpe_top   global route  -307.0  -24,178  --     33         --    85% of die      top-route-9.rst
top-groute-14  348c30c hpe_top   global route  -110.6  -1,817   -91.2  38         --    85% of die      top-route-9.rst
top-ghold-6    348c30c hpe_top   global route  -145.2  -8,559   -32.7  27         --    85% of die      top-route-9.rst
top-route-8    348c30c hpe_top   detail route  --      --       --     --         105   85% of die      top-route-9.rst
top-final-5    348c30c hpe_top   sign-off      -224.8  -12,340  -48.6  --         145   85% of die      top-route-9.rst
part-cts-8     109b372 hpe_part  clock tree    -0.9    -1.2     -19.0  not run    --    56.2% of core   part-route-8.rst
part-groute-13 109b372 hpe_part  GR, stopped   -250.1  -15,292  -163.5 --         --    56.2% of core   part-route-8.rst
top-hold-9     348c30c hpe_top   clock tree    -64.1   -1,869   +4.8   not run    --    85% of die      top-clock-2.rst
top-balance-9  348c30c hpe_top   global route  -273.6  -26,446  --     27         --    85% of die      top-clock-2.rst
top-groute-15  348c30c hpe_top   GR, stopped   -220.8  -22,363  --     --         --    85% of die      top-clock-2.rst
top-groute-16  348c30c hpe_top   global route  -125.2  -2,654   -44.6  20         --    85% of die      top-clock-2.rst
top-ghold-7    348c30c hpe_top   global route  -80.3   -2,217   +9.9   --         --    85% of die      top-clock-2.rst
top-balance-10 348c30c hpe_top   GR, stopped   -273.6  -26,446  --     27         --    85% of die      top-clock-2.rst
top-balance-11 348c30c hpe_top   GR, stopped   -273.6  -26,446  --     27         --    85% of die      top-clock-2.rst
part-eco-6     109b372 hpe_part  ECO           --      --       --     --         0     56.6% of core   part-route-8.rst
part-final-8   109b372 hpe_part  sign-off      -35.0   -522     +7.2   --         0     56.6% of core   part-route-8.rst
part-reroute-1 109b372 hpe_part  reconnect     --      --       --     --         0     56.6% of core   part-reconnect-1.rst
part-final-9   109b372 hpe_part  sign-off      -34.8   -512     +7.3   --         0     56.6% of core   part-reconnect-1.rst
top-place-10   348c30c hpe_top   placement     +0.6    0        --     not run    --    85% of die      top-final-6.rst
top-hold-10    348c30c hpe_top   clock tree    -61.0   -1,181   +4.2   not run    --    85% of die      top-final-6.rst
top-balance-12 348c30c hpe_top   global route  -172.2  -12,521  --     16         --    85% of die      top-final-6.rst
top-groute-17  348c30c hpe_top   global route  -73.3   -554     -32.4  17         --    85% of die      top-final-6.rst
top-ghold-8    348c30c hpe_top   global route  -63.7   -1,315   +10.0  14         --    85% of die      top-final-6.rst
top-route-9    348c30c hpe_top   detail route  --      --       --     --         4     85% of die      top-final-6.rst
top-final-6    348c30c hpe_top   sign-off      -264.7  -7,320   -2.7   --         4     85% of die      top-final-6.rst
part-place-7   109b372 hpe_part  placement     -0.9    -1.0     -10.1  not run    --    53.5% of core   part-intake-region.rst
part-cts-9     109b372 hpe_part  clock tree    -1.4    -1.6     +7.9   not run    --    55.7% of core   part-intake-region.rst
part-groute-14 109b372 hpe_part  global route  -36.8   -2,049   +7.5   0          --    56.3% of core   part-intake-region.rst
part-place-8   109b372 hpe_part  placement     -2.6    -3.1     -11.0  not run    --    53.5% of core   part-intake-region.rst
part-cts-10    109b372 hpe_part  clock tree    -38.2   -38.2    +6.2   not run    --    55.8% of core   part-intake-region.rst
part-groute-15 109b372 hpe_part  global route  -0.7    -0.8     +11.3  0          --    56.2% of core   part-intake-region.rst
top-place-11   348c30c hpe_top   placement     +1.0    0        --     not run    --    85% of die      top-final-7.rst
top-hold-11    348c30c hpe_top   clock tree    -48.0   -1,075   +2.4   not run    --    85% of die      top-final-7.rst
top-groute-18  348c30c hpe_top   GR, stopped   -190.4  -7,842   --     --         --    85% of die      top-final-7.rst
top-balance-14 348c30c hpe_top   global route  -144.9  -2,951   --     11         --    85% of die      top-final-7.rst
top-groute-19  348c30c hpe_top   global route  -93.4   -437     -57.3  19         --    85% of die      top-final-7.rst
top-ghold-9    348c30c hpe_top   global route  -31.7   -590     +9.6   23         --    85% of die      top-final-7.rst
top-route-10   348c30c hpe_top   detail route  --      --       --     --         0     85% of die      top-final-7.rst
top-final-7    348c30c hpe_top   sign-off      -224.1  -3,206   -16.1  --         0     85% of die      top-final-7.rst
top-eco-2      348c30c hpe_top   ECO, trial    -91.1   -628     --     0          1117  85% of die      top-eco-2.rst
top-eco-3      348c30c hpe_top   ECO, stopped  --      --       --     0          1405  85% of die      top-eco-2.rst
top-groute-20  348c30c hpe_top   global route  -49.9   -320     -57.3  19         --    85% of die      top-final-8.rst
top-ghold-10   348c30c hpe_top   global route  --      --       +9.9   17         --    85% of die      top-final-8.rst
top-route-11   348c30c hpe_top   detail route  --      --       --     --         0     85% of die      top-final-8.rst
top-final-8    348c30c hpe_top   sign-off      -247.2  -3,525   -1.8   --         0     85% of die      top-final-8.rst
part-place-9   109b372 hpe_part  placement     -0.2    -0.2     -10.9  not run    --    53.5% of core   part-intake-tree.rst
part-cts-11    109b372 hpe_part  clock tree    -3.9    -3.9     +7.7   not run    --    55.7% of core   part-intake-tree.rst
part-groute-16 109b372 hpe_part  global route  -4.7    -10.2    -8.1   0          --    56.3% of core   part-intake-tree.rst
part-place-10  109b372 hpe_part  placement     -2.8    -2.8     -10.9  not run    --    53.6% of core   part-intake-tree.rst
part-cts-12    109b372 hpe_part  clock tree    -0.1    -0.1     +7.7   not run    --    55.7% of core   part-intake-tree.rst
part-groute-17 109b372 hpe_part  global route  +4.3    0        -4.5   0          --    56.4% of core   part-intake-tree.rst
top-place-12   348c30c hpe_top   placement     +0.1    0        --     not run    --    85% of die      top-final-9.rst
top-hold-12    348c30c hpe_top   clock tree    -89.2   -2,579   +4.7   not run    --    85% of die      top-final-9.rst
top-balance-15 348c30c hpe_top   global route  -112.9  -4,656   --     14         --    85% of die      top-final-9.rst
top-groute-21  348c30c hpe_top   global route  -112.7  -1,660   -77.3  13         --    85% of die      top-final-9.rst
top-ghold-11   348c30c hpe_top   global route  -80.8   -1,919   +9.9   17         --    85% of die      top-final-9.rst
top-route-12   348c30c hpe_top   detail route  --      --       --     --         0     85% of die      top-final-9.rst
top-final-9    348c30c hpe_top   sign-off      -83.9   -4,683   -0.6   --         0     85% of die      top-final-9.rst
top-eco-4      348c30c hpe_top   ECO, stopped  -68.4   -607     --     --         --    85% of die      top-final-9.rst
part-place-11  109b372 hpe_part  placement     -2.8    -2.8     -10.9  not run    --    53.6% of core   part-route-9.rst
part-cts-13    109b372 hpe_part  clock tree    -0.1    -0.1     +7.7   not run    --    55.7% of core   part-route-9.rst
part-groute-18 109b372 hpe_part  global route  -23.9   -1,220   +7.5   0          --    56.4% of core   part-route-9.rst
part-route-9   109b372 hpe_part  detail route  -1.9    --       -0.4   --         10    56.4% of core   part-route-9.rst
part-eco-8     109b372 hpe_part  ECO, Vt swaps -0.5    -0.5     -0.4   --         0     56.4% of core   part-final-10.rst
part-final-10  109b372 hpe_part  sign-off      -2.2    -3.0     -0.4   --         0     56.4% of core   part-final-10.rst
top-groute-22  83b65e9 hpe_top   global route  -96.7   -1,080   -31.3  9          --    85% of die      top-final-10.rst
top-ghold-12   83b65e9 hpe_top   global route  -249.5  -9,925   +6.4   9          --    85% of die      top-final-10.rst
top-route-13   83b65e9 hpe_top   detail route  -222.4  -19,500  -8.5   --         15    85% of die      top-final-10.rst
top-final-10   83b65e9 hpe_top   sign-off      -227.2  -19,370  -7.5   --         15    85% of die      top-final-10.rst
part-cts-15    109b372 hpe_part  clock tree    -0.1    -0.1     +7.7   not run    --    55.7% of core   part-final-11.rst
part-groute-19 109b372 hpe_part  global route  +10.9   0        -0.8   0          --    56.2% of core   part-final-11.rst
part-route-10  109b372 hpe_part  detail route  +6.9    --       -3.4   --         10    56.2% of core   part-final-11.rst
part-eco-9     109b372 hpe_part  ECO, Vt swaps +14.8   0        -3.4   --         0     56.2% of core   part-final-11.rst
part-final-11  109b372 hpe_part  sign-off      +2.4    0        -3.4   --         0     56.2% of core   part-final-11.rst
part-groute-20 109b372 hpe_part  global route  +10.9   0        -7.4   0          --    56.2% of core   part-final-12.rst
part-route-11  109b372 hpe_part  detail route  +7.9    --       -14.3  --         10    56.2% of core   part-final-12.rst
part-eco-10    109b372 hpe_part  ECO, Vt swaps +20.1   0        -10.1  --         0     56.2% of core   part-final-12.rst
part-final-12  109b372 hpe_part  sign-off      +2.7    0        -10.1  --         0     56.2% of core   part-final-12.rst
part-groute-21 109b372 hpe_part  global route  +10.9   0        -7.4   0          --    56.2% of core   top-final-11.rst
top-groute-23  8155e20 hpe_top   global route  -93.9   -4,120   -5.9   19         --    85% of die      top-final-11.rst
top-ghold-13   8155e20 hpe_top   global route  -93.9   -4,140   +10.1  16         --    85% of die      top-final-11.rst
top-route-14   8155e20 hpe_top   detail route  -216.3  -6,310   -14.7  --         0     85% of die      top-final-11.rst
top-eco-5      8155e20 hpe_top   ECO, Vt swaps -97.5   -2,210   -14.7  --         0     85% of die      top-final-11.rst
top-final-11   8155e20 hpe_top   sign-off      -76.2   -1,524   -30.5  --         0     85% of die      top-final-11.rst
part-groute-22 109b372 hpe_part  global route  +7.2    0        +12.0  0          --    56.2% of core   part-final-13.rst
part-route-12  109b372 hpe_part  detail route  +0.8    0        +3.2   --         10    56.2% of core   part-final-13.rst
part-eco-11    109b372 hpe_part  ECO, Vt swaps +15.0   0        +3.2   --         0     56.2% of core   part-final-13.rst
part-final-13  109b372 hpe_part  sign-off      -1.7    -2.6     +3.2   --         0     56.2% of core   part-final-13.rst
top-groute-24  8155e20 hpe_top   global route  -79.8   -1,154   --     16         --    85% of die      top-ghold-14.rst
top-ghold-14   8155e20 hpe_top   global route  --      --       +9.6   15         --    85% of die      top-ghold-14.rst
top-route-15   8155e20 hpe_top   route, trial  --      --       --     --         295   85% of die      top-ghold-14.rst
============== ======= ========= ============= ======= ======== ====== ========== ===== =============== ==========================

The partition's core is 122.4 x 181.2 um. The top's die is 511.2 x 429.3 um
and its placement used partition views written from ``part-place-2``, without
a clock tree; the top's clock tree used views from ``part-cts-3``. ``part-route-1`` was
stopped at the router's iteration 17 of 64 with 14 to 21 markers left, all M3
and M4 spacing and shorts, so it wrote no database. The bench runs that changed the design are in
``bench-rates.rst``.

The ``sign-off`` rows give the figures of ``signoff run`` on the final
database (setup at SS, hold the worst over all corners, DRC the sign-off
routing check's count). ``part-final-1`` is the route of ``part-route-3``
without the ECO's repair and reroute. ``top-final-1`` was routed from
``top-groute-4`` without repair, and its overflow is that of global route. ``top-final-2`` is
``top-route-4`` without the hold ECO (``top-eco-1`` was stopped), and its
sign-off ran every group but drc. ``part-eco-2`` was stopped with 12,961
markers after its second attempt's second round.
``part-final-2`` is ``part-route-4`` without the ECO's repair and reroute,
whose detailed route stopped on DRT-1231. The partition runs from
``part-place-4`` to ``part-final-2`` and the top runs ``top-place-4`` and
``top-hold-3`` used the stage scripts of commit 3774c7c. ``part-eco-2`` and
the top runs from ``top-balance-1`` on used those of commit 6f43469, and
``top-final-2`` the ``TOP_ECO`` switch committed with its record.

``part-groute-6`` to ``part-groute-9`` ran the global-route stage alone,
the last two in scratch folders, and none was routed further. The top runs
from ``top-place-5`` on used the partition views of ``part-final-2`` and the
stage scripts of commits 34614d5 and 2d609bb. ``top-groute-7`` stopped in
design repair with GRT-0232, and its figures are those before repair.
``top-groute-8``'s figures are those after setup repair, ahead of its hold
repair, which had not ended after 2 hours 20 minutes and was stopped.

``part-groute-10`` to ``part-final-3`` ran from ``part-cts-5``'s tree
database with the stage scripts of commit f2be9cb, and the top runs from
``top-balance-3`` on with those of commit f2be9cb and, from
``top-balance-4`` on, its balance stage without the second balance, as
committed with this table. ``top-groute-9`` was stopped at the start of its
detailed route. The hold figures of the top's global-route rows are those
that the stage reads with both corners loaded. ``top-final-3`` is
``top-route-6`` without the hold ECO (``TOP_ECO=0``), and its sign-off ran
every group but bench, coverage, mutants and drc.


``part-place-5`` to ``part-final-5`` ran from the floorplan with the stage
scripts and SDC of commit 116574f, and ``part-eco-3`` with the ECO stage of
commit 2323c36. ``part-final-4`` is ``part-route-6`` with ``PART_ECO=0``, and
``part-final-5`` is the same route after ``part-eco-3``. Their sign-off ran
from a second checkout whose build folder held these runs, while the top's
runs read ``part-final-3`` from the main one.

``top-place-6`` to ``top-route-7`` ran from the floorplan with the stage
scripts of commit 116574f and, from ``top-ghold-3`` on, daa93cb, and the
partition views of ``part-final-3``. ``top-ghold-1`` and ``top-ghold-2``
were stopped in their hold repair and have no row. The hold of
``top-ghold-3`` is that of the fast corner alone, on the stage's second
global route. ``top-final-4`` is ``top-route-7`` without the hold ECO
(``TOP_ECO=0``), its GDS merged with that of ``part-final-5``, and its
sign-off ran with the views of ``part-final-5``.

``part-place-6`` to ``part-final-6`` were the partition rebuilt from an
empty build folder on a new machine with the stage scripts of commit
4433a7b (unchanged for the partition since 2323c36), 8 threads, and differ
from ``part-place-5`` to ``part-final-5``. ``part-final-6`` has one open
net, which the routing row's 0 does not show. ``part-eco-5`` is the ECO
stage of commit 96f09d1 on ``part-route-7``, and ``part-final-7`` its
result, signed off in routing, lvs, parasitics, slack and electrical in the
session that built it and with every group in the next. ``top-place-7`` to
``top-ghold-4`` read partition views written from ``part-cts-7``, without
partition parasitics, and ``top-place-8`` on those of ``part-final-6``;
both used the stage scripts of commit 4433a7b. The setup of the
``top-ghold`` rows is that of the stage's report at the slow corner, on
placement estimates of the wires (-73.9 and -52.8 ps on the databases of
``top-groute-12`` and ``top-groute-13`` by the same report), and their hold
that of the fast corner alone.

``top-place-9`` to ``top-final-5`` ran on the views of ``part-final-7``
with the stage scripts of commit 5a4e4e2 (the nets of near-critical setup
paths at SS kept dont_touch during the hold repair at global route). The
setup of ``top-ghold-6`` is that of the stage's report at the slow corner
on placement estimates (-52.5 ps on the database of ``top-groute-14`` by
the same report), its hold that of the fast corner alone after the
repair, and its overflow that of the stage's first global route.
``top-final-5`` is ``top-route-8`` without the hold ECO (``TOP_ECO=0``),
its GDS merged with that of ``part-final-7``; its DRC column counts
sign-off's routing markers, and its hold is the worst corner's (SS).

``part-cts-8`` ran the tree stage with the intake rows clocked 60 ps after
the mean, and ``part-groute-13`` was stopped in its repair; their figures
are the tree stage's and the global route's before repair, and the skew is
not in the flow. ``top-hold-9`` to ``top-ghold-7`` ran stage by stage in
scratch folders from the placed top of ``top-place-9`` on the views of
``part-final-7``, with the column trunk of commit cc65f43 and the global
route stage of 9a14681. ``top-groute-15`` ran ``repair_design`` with 20%
margins and was stopped after 70 minutes; its row gives the figures before
repair. The setup of ``top-ghold-7`` is that of the stage's report at the
slow corner on placement estimates, its hold that of the fast corner alone
on the global route after the repair, and neither ``top-groute-16`` nor
``top-ghold-7`` was routed. ``top-balance-10`` and ``-11`` stopped with a
floating point exception on their first new delay buffer; their figures are
those of the global route before any edit.
``part-eco-6`` is the ECO stage of commit 6f69890 (two rounds) on
``part-route-7``, and ``part-final-8`` its result, signed off with every
group; it has one open net (``bc_row[338]``), which the routing row's 0
does not show.
``part-reroute-1`` is the stage of commit 614b9b3 that routes again the
nets that the ECO left open, on the database of ``part-eco-6``, and
``part-final-9`` its result, signed off with every group (SIGNOFF OPEN on
slack and electrical).
The ``top-*-10`` to ``top-final-6`` rows are one build of the top from its
floorplan on the views of ``part-final-8``, with the stage scripts of
commit 3762be3 (the hold repair at the global route ran a second time after
a legalisation stop, and the detailed route on 12 threads); ``top-final-6``
was signed off on the views and GDS of ``part-final-9``. The setup of
``top-ghold-8`` is the stage's report at SS on placement estimates.
``part-place-7`` to ``part-groute-15`` are trials of a placement region
for the intake rows, run stage by stage in a scratch folder at 6 threads
from the scan database of ``part-final-9``'s build; the region is not in
the flow, and none of them was routed. Their clock tree rows give the tree
stage's own report.
The ``top-*-11`` to ``top-final-7`` rows are one build of the top from its
floorplan on the views of ``part-final-9``, with the stage scripts of
commit 23b7e25. ``top-groute-18`` ran the early launch in the global route
stage and stopped in its repair with EST-0104; its figures are those before
the launch, and the balance stage before it (whose log was overwritten) was
run again with the launch as ``top-balance-14``. The setup of
``top-ghold-9`` is the stage's report at SS on placement estimates.
``top-eco-2`` and ``top-eco-3`` are tries of the ECO stage on the routed
database of ``top-final-7``, in a scratch folder at 6 threads and in the
build at 8; their setup is that of the slow corner on their own extraction
(``top-eco-2``) and their DRC the count that their detailed route left. Not
taken into the flow.
The ``top-groute-20`` to ``top-final-8`` rows are the top built again from
its global route stage on the stages of ``top-final-7`` up to the balance,
with the stage scripts of commit e819db2 (weak drivers of long wires
buffered at the global route) and 14 threads; ``top-groute-20`` gives the
figures after the stage's repair.
``part-place-9`` to ``part-groute-17`` are trials of a planned tree for the
intake lane selects (``PART_INTAKE_TREE=1``, and ``2`` from
``part-place-10``), made stage by stage at 4 threads in a scratch folder from
the scan database of ``part-final-9``'s build; they were not routed, and the
tree is off in the flow. Their clock tree rows give the tree stage's own
report. The ``top-place-12`` to ``top-final-9`` rows are the top built
again from its floorplan, on the views of ``part-final-9``, with the bands
at half density and a placement target of 0.5, at 12 threads. The clock
tree row gives the hold stage's reports at SS and FF, and the setup of
``top-ghold-11`` is the stage's report at SS on placement estimates.
``top-eco-4`` is the ECO stage's setup round without clock edits on
``top-route-12``, in a scratch folder at 3 threads; its setup is that of
its repair on the new nets' placement estimates, and it was stopped in its
detailed route.
The ``part-place-11`` to ``part-route-9`` rows are ``make final-part`` from
an empty build folder with the intake tree in the flow
(``PART_INTAKE_TREE=2``) at 12 threads. The setup and hold of
``part-route-9`` are the ECO stage's first lines on the routed block's
extraction, with both corners loaded.
``part-eco-8`` is the ECO stage with ``PART_ECO=vt`` (swaps between LVT
and SLVT twins, no route) on ``route.odb`` of ``part-route-9``, its figures
the stage's own after the swaps with both corners loaded; its DRC column
counts the router markers left once the supply via shapes at them were
taken out. ``part-final-10`` is sign-off of its final database.
The ``top-groute-22`` to ``top-final-10`` rows are the top built again
from its floorplan on the RTL of 83b65e9 at 12 threads, on the views of
``part-route-9``'s routed partition; the setup and hold of
``top-route-13`` are the ECO rounds' first lines on the routed top's
extraction, each with one corner loaded.
The ``part-cts-15`` to ``part-final-11`` rows are the partition built again
from its placed database with the clock tree stage of 6106432 and the
global route stage of cff9f60 at 12 threads; their figures are read as
those of ``part-route-9`` and ``part-eco-8``.
The ``part-groute-20`` to ``part-final-12`` rows are ``make final-part`` from
empty build folders on a new machine, with the global route stage of
1981e27 and the ECO stage of 8d91e1b at 12 threads; its placement and
clock tree repeated ``part-place-11`` and ``part-cts-15`` figure for
figure, and are not given rows of their own.
The ``top-groute-23`` to ``top-final-11`` rows are the top laid out on the
RTL of 8155e20 and on ``part-final-12`` at 12 threads, built twice with the
same scripts (the second time from empty build folders at 6804d32, with
the partition built again); the route row gives the ECO rounds' first
lines on the routed top's extraction, each with one corner loaded, and the
ECO row its setup round's estimate after the Vt swaps.
``part-groute-21`` is the partition's global route with a second design
repair after the delay cells' incremental route, not committed and not
routed.
The ``part-groute-22`` to ``part-final-13`` rows are ``make final-part``
from an empty build folder on a new machine at commit 429f6df (the global
route stage's second design repair and hold endpoint mend) at 12 threads;
the route row gives the ECO stage's first line on the routed block's
extraction, with both corners loaded. ``part-final-13`` is not the
partition of record: no top has been laid out on it.
``top-groute-24``, ``top-ghold-14`` and ``top-route-15`` are a trial of the top's stage
scripts of 429f6df in a build folder of their own, at 4 threads, on
partition views written from ``part-groute-22``'s global route database on
placement parasitics; the hold column of ``top-ghold-14`` is the stage's
own estimate at FF, and ``top-route-15`` was stopped after 11 rounds.
