diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -145,7 +145,7 @@
    "+test=config",
    "+test=link_errors",
    "+test=recover",
-   "+test=workload +seed=2",
+   "+test=no_edge +seed=2",
    "+test=relock +seed=3",
    "+test=overflow"
   ]
diff -ruN a/designs/tpg_lane.json b/designs/tpg_lane.json
--- a/designs/tpg_lane.json
+++ b/designs/tpg_lane.json
@@ -69,7 +69,7 @@
    "+test=config",
    "+test=link_errors",
    "+test=recover",
-   "+test=workload +seed=2",
+   "+test=no_edge +seed=2",
    "+test=relock +seed=3",
    "+test=overflow"
   ]
