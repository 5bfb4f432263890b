--- a/design.json
+++ b/design.json
@@ -59,9 +59,10 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases/random.hex",
+      "tests/cases/random_revb.hex",
       "tests/cases/draws.hex",
-      "tests/cases/overdue.hex"
+      "tests/cases/overdue_revb.hex",
+      "tests/cases/reorder.hex"
     ],
     "seconds": 40,
     "plusargs": [
@@ -73,7 +74,10 @@
       "+test=ring",
       "+test=vectors",
       "+test=draws",
-      "+test=overdue"
+      "+test=overdue",
+      "+test=reorder",
+      "+test=reorder_stall",
+      "+test=backlog"
     ]
   },
   "spec": "doc/plan.rst",
