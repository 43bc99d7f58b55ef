.. =============================================================================
.. runs.rst : table of layout and synthesis runs
.. =============================================================================

####
Runs
####

Each run that decided something has a record beside this table. Slack is setup at the slow corner and
hold at the fast corner, with 5% OCV and the specification's uncertainties; "sign-off" marks the sign-off
command's own extraction and timing, the others are the flow's reports. Overflow is global-route
overflow, DRC the router's markers unless the kit's deck ran. The commit is the one whose files the run
used.

The runs are listed below.

===  =======  =========  ====================  ================  ========  ===============  ==========  ============  ===========
Run  Commit   Level      Stage reached         Setup (ns)        TNS (ns)  Hold (ns)        Overflow    DRC           Cell area
===  =======  =========  ====================  ================  ========  ===============  ==========  ============  ===========
R01  86d1467  plj_slice  synthesis (sweep)     n/a               n/a       n/a              n/a         n/a           see record
R02  86d1467  plj_slice  placement             +1.322            0.000     -0.142, no tree  0           not run       456,421 um2
R03  f4ad7ae  plj_top    placement             +0.457            0.000     -0.005, no tree  18% of die  not run       36.3% util.
R04  8c4261d  plj_slice  GDS, 416 rows         +0.258 sign-off   0.000     +0.059 sign-off  0           0 (router)    474,123 um2
R05  a59c113  plj_slice  GDS, 404 rows         +0.339 sign-off   0.000     +0.080 sign-off  0           0 (kit deck)  472,238 um2
R06  24a31cc  plj_top    GDS                   +0.037 sign-off   0.000     +0.071 sign-off  8 tracks    0 (router)    22.9% util.
R07  e5d5181  plj_slice  whole sign-off, PASS  +0.365 sign-off   0.000     +0.019 sign-off  0           0 (kit deck)  474,291 um2
R08  167a3aa  plj_slice  ECO trial             +0.278 at +10% C  0.000     +0.014           n/a         n/a           474,291 um2
R09  d56cae5  plj_slice  ECO to GDS            +0.277 sign-off   0.000     +0.088 sign-off  0           0 (router)    481,231 um2
R10  a43b028  plj_top    ECO to GDS            +0.522 sign-off   0.000     +0.087 sign-off  0           0 (router)    621,363 um2
R11  a43b028  plj_top    GDS, fixes            +0.807 sign-off   0.000     +0.090 sign-off  0           0 (router)    see record
R12  e5d5181  plj_top    whole sign-off        see record        n/a       see record       0           see record    see record
R13  8648fb0  plj_top    GDS, fixes            +0.466 sign-off   0.000     +0.093 sign-off  0           0 (router)    621,635 um2
R14  a2022d2  all four   make signoff          +0.344 / +0.466   0.000     +0.019 / +0.093  0           0 (kit deck)  see record
R15  a2022d2  both ECO   ECO to GDS            +0.228 / +0.252   0.000     +0.088 / +0.042  0           0 (kit deck)  see record
R16  6dbbc52  both       trial, not committed  +0.625 (flow)     n/a       +0.072 (flow)    0           not run       474,291 um2
R17  6dbbc52  both tops  whole sign-off, PASS  +0.466 / +0.252   0.000     +0.093 / +0.042  0           0 (kit deck)  see R14
R18  6dbbc52  all four   hand-off views        see record        n/a       see record       n/a         n/a           n/a
R19  6dbbc52  all four   release runs, PASS    +0.344 / +0.466   0.000     +0.019 / +0.093  0           0 (kit deck)  see R14
R20  86be872  all four   GDS, shift cut        +0.380 / +0.477   0.000     +0.020 / +0.110  0           0 (router)    474,322 um2
R21  c0a7b97  all four   make signoff, FAIL    +0.380 / +0.477   0.000     +0.020 / +0.110  0           0 (kit deck)  474,320 um2
R22  b2c7a91  all four   make signoff, PASS    +0.380 / +0.477   0.000     +0.020 / +0.110  0           0 (kit deck)  474,320 um2
R23  b2c7a91  all four   release runs, views   +0.380 / +0.477   0.000     +0.020 / +0.110  0           0 (kit deck)  see R22
R24  cbfed7c  both tops  extra DRC rules       n/a               n/a       n/a              n/a         0, all rules  n/a
R25  d45eafc  both ECO   ECO slice area        +0.200 / +0.293   0.000     +0.078 / +0.079  0           0 (kit deck)  470,721 um2
R26  2d1794e  all four   make signoff, PASS    +0.380 / +0.477   0.000     +0.020 / +0.110  0           0 (kit deck)  see record
R27  2d1794e  all four   release runs, views   +0.380 / +0.477   0.000     +0.020 / +0.110  0           ECO top all   see R26
R28  077040d  plj_top    split, 132 rows       +0.287 (flow)     0.000     +0.120 (flow)    8% >115%    0 (router)    44.7% strip
R29  077040d  plj_top    stack, 148 rows, GR   -6.004 (GR)       -38.378   +0.051 (GR)      3% >115%    not run       n/a
R30  17b4786  all four   make signoff, PASS    +0.380 / +0.302   0.000     +0.020 / +0.063  0           0 (kit deck)  see record
R31  17b4786  all four   release runs, views   +0.380 / +0.302   0.000     +0.020 / +0.063  0           0 (kit deck)  see R30
R32  17b4786  both tops  extra DRC rules       n/a               n/a       n/a              n/a         0, all rules  n/a
R33  1989714  plj_top    trunk trials a-i      +0.417 (flow, i)  0.000     +0.121 (flow)    not read    0 (router)    see record
R34  aba97b3  plj_top    trunk trials j-n      +0.381 (flow, n)  0.000     +0.119 (flow)    not read    0 (router)    656,571 um2
R35  67692e9  plj_top    trunks, whole runs    +0.364 sign-off   0.000     +0.098 sign-off  7% >115%    0 (kit deck)  656,571 um2
R36  61be748  all four   make signoff, PASS    +0.380 / +0.364   0.000     +0.020 / +0.098  0           0 (kit deck)  see record
R37  61be748  all four   release runs, views   +0.380 / +0.364   0.000     +0.020 / +0.098  0           0, all rules  see R36
R38  f371143  all four   clock gates, trials   +0.320 / +0.428   0.000     +0.067 / +0.087  0           0 (kit deck)  473,032 um2
R39  246a3aa  all four   make signoff, PASS    +0.320 / +0.428   0.000     +0.067 / +0.087  0           0 (kit deck)  see R38
R40  f11b5f0  all four   slice setup, branch   +0.360 / +0.323   0.000     +0.053 / +0.079  0           0 (router)    473,159 um2
R41  246a3aa  all four   release runs, views   +0.320 / +0.428   0.000     +0.067 / +0.087  0           0, all rules  see R39
R42  08b6049  all four   mended RTL, layouts   +0.367 / +0.601   0.000     +0.091 / +0.103  0           0 (router)    467,518 um2
R43  4c39f48  all four   make signoff, 20/22   +0.538 / +0.479   0.000     +0.083 / +0.096  0           0 (kit deck)  see R42
R44  cb297c8  plj_top    packed queue fields   +0.292 (flow)     0.000     -0.183 sign-off  0           0 (kit deck)  683,350 um2
R44  d12a5aa  both tops  whole runs, OPEN      +0.479 / +0.277   0.000     +0.096 / +0.114  0           0 (kit deck)  see R42
R45  76842a3  both tops  vector gates, trials  +0.335 / +0.304   0.000     +0.052 / +0.056  0           0 (kit deck)  654,329 um2
R46  b99517e  all four   make signoff, PASS    +0.538 / +0.335   0.000     +0.083 / +0.052  0           0 (kit deck)  see R45
R47  b99517e  all four   release runs, views   +0.538 / +0.335   0.000     +0.083 / +0.052  0           0, all rules  see R45
R48  343f04c  all four   clean build, stopped  +0.483 / +0.0998  0.000     +0.048 / +0.084  0           1 (kit deck)  468,487 um2
R48  022fcb5  all four   whole runs, PASS      +0.567 / +0.468   0.000     +0.050 / +0.100  0           0 (kit deck)  468,482 um2
R49  223cc45  all four   make signoff, PASS    +0.567 / +0.468   0.000     +0.050 / +0.100  0           0 (kit deck)  see R48
R50  98f852d  both tops  TM2.bR, whole runs    +0.439 / +0.341   0.000     +0.076 / +0.097  not read    0 (kit deck)  656,936 um2
R51  f2a6def  all four   make signoff, PASS    +0.567 / +0.439   0.000     +0.050 / +0.076  0           0 (kit deck)  see R50
===  =======  =========  ====================  ================  ========  ===============  ==========  ============  ===========
