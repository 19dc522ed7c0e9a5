Runs
====

Each row is one run of the flow or of sign-off. The commit is the one whose
files the run used. Slack is at the slow corner in the func mode unless the
row says otherwise, hold is the worst over the corners that the run timed,
and cells count the level's own standard cells at that stage. A record of
each run that decided something is in this folder.

============== ======= ========= ======================= ======= ======= ======= ======== ===== ===================
Run            Commit  Level     Stage reached           WNS ns  TNS ns  Hold ns Overflow DRC   Area
============== ======= ========= ======================= ======= ======= ======= ======== ===== ===================
part-place-1   4a4f56e htf_part  placement, scan in      +0.401  0       +0.490  --       --    16,219 cells, 49%
top-place-1    4a4f56e top       placement, scan in      -0.626  -8.58   +0.078  0        --    70,738 cells
top-area-1     a9dd1ad top       synthesis               --      --      --      --       --    52,722 cells
part-route-1   7ae4f3b htf_part  routed, GDS, sign-off   +0.487  0       +0.152  0        0     16,459 cells, 49%
top-area-2     4ec26c5 top       synthesis               --      --      --      --       --    42,271 cells
top-place-2    4ec26c5 top       placement, scan in      +0.472  0       +0.073  --       --    0.79 mm2 of cells
part-signoff-1 4ec26c5 htf_part  whole sign-off, 26 pass +0.487  0       +0.152  0        0     16,459 cells, 49%
top-route-1    42dec23 top       routed, layout sign-off +0.250  0       +0.060  0        0     50,857 cells
part-signoff-2 7fd6a79 htf_part  SIGNOFF PASS, 29 pass   +0.487  0       +0.152  0        0     16,459 cells, 49%
top-signoff-1  f11c5e4 top       SIGNOFF OPEN, 29 pass   +0.447  0       +0.035  0        0     51,404 cells, 74%
part-route-2   b14d229 htf_part  routed, 288-row core    +0.534  0       +0.147  0        --    16,407 cells, 52.1%
timing-corr    b14d229 both      extraction compared     +0.534  0       +0.125  --       --    top +0.554 ns
top-area-3     743db39 top       synthesis               --      --      --      --       --    39,987 cells
top-signoff-2  2ceb22e both      make signoff, 28+29     +0.574  0       +0.111  0        0     48,728 cells, 70%
part-signoff-3 6eae2ac htf_part  SIGNOFF PASS, 29 pass   +0.534  0       +0.147  0        0     860,298 um2, 52.1%
s3-stream      818b1c9 top       bench, synthesis, route +0.637  0       +0.032  0        0     41,450 cells
release-1.0    a6bd842 both      PASS htf_part, OPEN top +0.637  0       +0.032  0        0     51,239 cells, 71%
s3-latency     bbaa78c both      make signoff, scan fail +0.372  0       +0.068  0        0     51,593 cells, 71%
release-1.1    8533ee5 both      PASS htf_part, OPEN top +0.565  0       +0.025  0        0     51,665 cells, 71%
s3-index       8d4bb43 top       bench and probe runs    --      --      --      --       --    --
release-1.2    3d86ff5 both      PASS htf_part, PASS top +0.501  0       +0.071  0        0     57,254 cells, 72%
lead-seeds     244d655 top       bench, release 1.2 RTL  --      --      --      --       --    --
top-reset      0448d95 top       make signoff, no DRC    +0.619  0       +0.106  0        --    922,330 um2 of cells
top-area-5     9035a47 top       synthesis, route        +0.090  0       +0.106  0        0     63,856 cells
release-1.3    3a1bc63 both      PASS htf_part, OPEN top +0.143  0       +0.086  0        0     79,026 cells, 78%
layer-order    39a925e top       bench, route, trial     +0.146  0       +0.090  0        --    82,646 cells
release-1.4    bdd056c both      PASS htf_part, PASS top +0.136  0       +0.093  0        0     84,327 cells, 79%
top-equiv      fed943d top       synthesis, full proof   --      --      --      --       --    67,226 cells
top-base-1.5   0f76c76 top       breakdown of 1.4        --      --      --      --       --    1,323,373 um2
gates-1        dd91f1f top       placement and tree      +0.302  0       --      --       --    1,202,448 um2 placed
tree-13        4574b70 top       routed, ECO             +0.134  0       +0.046  0        --    1,280,420 um2
scan-15        b715628 top       routed, ECO             +0.021  0       +0.081  0        --    1,247,458 um2
spend-c        6ac1099 top       routed, ECO             +0.239  0       +0.078  0        --    1,245,636 um2
release-1.5    b273672 both      PASS htf_part, PASS top +0.219  0       +0.106  0        0     1,263,022 um2, 78%
spares-trial   07739a7 both      sign-off, record aside  +0.309  0       +0.091  0        0     1,303,313 um2, 44 sites
release-1.6a   600c4fb both      PASS both, util. miss   +0.228  0       +0.102  0        0     1,284,942 um2, 53.07%
release-1.6    6a9ff68 both      PASS htf_part, PASS top +0.273  0       +0.098  0        0     1,294,148 um2, 78%
eco1-trial     ef25e64 eco1      sign-off, design fail   +0.260  0       +0.098  0        0     17 spares, 49 nets
release-1.7    c53a831 all three PASS part, top, eco1    +0.260  0       +0.098  0        0     1,294,148 um2, 78%
grade-before   c53a831 all       1.7 timed at 8.000 ns   -0.436  -51.59  +0.064  --       --    460 endpoints, flat
grade-part-1   b44a9ad htf_part  tree, 8.000 ns only     +0.185  0       +0.150  --       --    16,886 cells
grade-part-2   00b7b23 htf_part  routed, macro lead      +0.414  0       +0.143  0        0     16,652 cells, 52.68%
grade-top-1    00b7b23 top       routed, ECO, lead 0.35  -0.075  -0.19   +0.128  0        0     5 endpoints fail
grade-top-2    00b7b23 top       routed, ECO, lead 0.55  +0.066  0       +0.122  0        0     flat +0.064/+0.070
grade-3        39c536e both      routed, own checks      +0.113  0       +0.051  0        0     16,930 cells, 52.78%
grade-dev      4cbc7fc both      sign-off, no GDS, rec.  +0.113  0       +0.090  0        0     drc, lvs, levels open
hashes-1.8     4cbc7fc both      clean build, GDS, hash  --      --      --      0        --    18 files hashed
release-1.8    753cc98 both      PASS htf_part, PASS top +0.113  0       +0.090  0        0     1,306,604 um2, 78.5%
repairs-1      84a7fc8 top       routed, ECO, own timing +0.136  0       +0.098  0        --    port skew 13 ps over
repairs-2      9245d8b both      sign-off, record aside  +0.136  0       +0.093  0        0     1,308,890 um2, 78.6%
skew0-trial    1923427 htf_part  route, -max_skew 0 only +0.149  0       +0.143  0        --    368 clock buffers, 52.60%
hashes-1.9     9245d8b both      clean build, GDS, hash  --      --      --      0        --    18 files hashed
release-1.9    5e311cd both      PASS both, 3 own misses +0.136  0       +0.093  0        0     1,308,890 um2, 53.20%
layout-1.10    dc5c2c2 both      sign-off, record aside  +0.185  0       +0.087  0        0     1,341,856 um2, 52.67%
hashes-1.10    dc5c2c2 both      clean build, GDS, hash  --      --      --      0        --    18 files hashed
release-1.10   f2aa39d both      PASS both, own checks   +0.185  0       +0.087  0        0     1,341,856 um2, 52.67%
apb-top-1      f1d5f4f top       routed, ECO, own timing +0.006  0       +0.106  0        --    83,921 cells, flat +0.005
copies-top-1   0d1794e top       routed, ECO, own checks +0.240  0       +0.083  0        --    83,321 cells, flat +0.240
hashes-1.11    0d1794e both      clean build, GDS, hash  --      --      --      0        --    18 files hashed
release-1.11   c41c934 both      PASS both, own checks   +0.240  0       +0.083  0        0     1,366,679 um2, 52.67%
============== ======= ========= ======================= ======= ======= ======= ======== ===== ===================
