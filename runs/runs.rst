.. =============================================================================
.. runs.rst : table of layout and synthesis runs
.. =============================================================================

####
Runs
####

Each run that decided something has a record beside this table. Slack is at the slow corner with 5% OCV
and the specification's uncertainties unless a record says otherwise; hold is at the fast corner. Overflow
is global-route overflow. The commit is the one whose files the run used.

====  ==========  ==========  =====================  ==========  ========  =========  ==========  ========  ===========
Run   Commit      Level       Stage reached          WNS (ns)    TNS (ns)  Hold (ns)  Overflow    DRC       Cell area
====  ==========  ==========  =====================  ==========  ========  =========  ==========  ========  ===========
R01   86d1467     plj_slice   synthesis (sweep)      n/a         n/a       n/a        n/a         n/a       see record
R02   86d1467     plj_slice   detailed placement     +1.322      0.000     -0.142     0           not run   456,421 um2
R03   f4ad7ae     plj_top     detailed placement     +0.457      0.000     -0.005     18% of die  not run   36.3% util.
====  ==========  ==========  =====================  ==========  ========  =========  ==========  ========  ===========
