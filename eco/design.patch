--- a/design.json
+++ b/design.json
@@ -160,7 +160,8 @@
       "+test=lanes",
       "+test=axi",
       "+test=flush",
-      "+test=scan"
+      "+test=scan",
+      "+test=prach_loss"
     ]
   },
   "spec": "doc/spec.rst",
