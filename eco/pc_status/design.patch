diff --git a/design.json b/design.json
index dd4cdc3..d070059 100644
--- a/design.json
+++ b/design.json
@@ -66,7 +66,7 @@
       "+test=partial",
       "+test=idle",
       "+test=units",
-      "+test=startup",
+      "+test=startup,status_pc",
       "+test=halts",
       "+test=stalls",
       "+test=halves",
