Runs
====

One row per run that decided something. Timing is at SS with 5% OCV; hold
at FF. Figures on SRAM paths are estimates, since the SRAM model is
typical-only.

====  =====================  ======  ==========  =========  ========  =========  =====  ==========  ===================
run   level                  stage   WNS (ps)    TNS (ps)   hold      overflow   DRC    area (um2)  record
====  =====================  ======  ==========  =========  ========  =========  =====  ==========  ===================
001   lane, top              synth   +3 (est.)   0          n/a       n/a        n/a    2,929; 647  001-first-synthesis
002   lane                   place   -142.2      -278.6     not run   0          n/a    3,062       002-first-placement
002   top                    place   -554.3      -554.3     not run   0          n/a    n/a         002-first-placement
====  =====================  ======  ==========  =========  ========  =========  =====  ==========  ===================
