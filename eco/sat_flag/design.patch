diff --git a/design.json b/design.json
index d070059..fe23fca 100644
--- a/design.json
+++ b/design.json
@@ -66,7 +66,7 @@
       "+test=partial",
       "+test=idle",
       "+test=units",
-      "+test=startup,status_pc",
+      "+test=startup,status_pc,saturation,saturation_status",
       "+test=halts",
       "+test=stalls",
       "+test=halves",
