diff -ruN a/tests/cases/registers/script.txt b/tests/cases/registers/script.txt
--- a/tests/cases/registers/script.txt
+++ b/tests/cases/registers/script.txt
@@ -8,6 +8,7 @@
 read 60000004 60000004 00000000
 read 60000005 60000005 00000000
 read 60000006 60000006 00000000
+read 60000007 60000007 00000000
 read 40000000 40000000 00000000
 read 40000001 40000001 00000000
 read 40000002 40000002 00000000
@@ -707,8 +708,16 @@
 read 60000005 60000005 00000006
 write 20000006 FFFFFFFF
 read 60000006 60000006 00000001
-write 20000007 0000000E
-read 60000007 62000007 FFFFFFFF
+write 20000007 FFFFFFFF
+read 60000007 60000007 0001FFFF
+write 20000007 00018000
+read 60000007 60000007 00018000
+write 20000007 FFFE1234
+read 60000007 60000007 00001234
+write 20000007 0000FFFF
+read 60000007 60000007 0000FFFF
+write 20000007 00017FFF
+read 60000007 60000007 00017FFF
 write 20000008 0000000E
 read 60000008 62000008 FFFFFFFF
 write 2000000F 0000000E
@@ -717,12 +726,24 @@
 read 60000010 62000010 FFFFFFFF
 write 20000101 0000000E
 read 60000101 62000101 FFFFFFFF
+write 20000107 0000000E
+read 60000107 62000107 FFFFFFFF
 write 20008000 0000000E
 read 60008000 62008000 FFFFFFFF
+write 20008007 0000000E
+read 60008007 62008007 FFFFFFFF
 write 2000FFFF 0000000E
 read 6000FFFF 6200FFFF FFFFFFFF
 read 60000001 60000001 0000000C
 read 60000002 60000002 0000000A
+read 60000007 60000007 00017FFF
+# address 7 of the tiles is not DAC_SAFE
+write 3C000007 00001357
+read 60000007 60000007 00017FFF
+read 7C000007 7E000007 FFFFFFFF
+read 40000007 42000007 FFFFFFFF
+write 20000007 00000000
+read 60000007 60000007 00000000
 # channel registers, with bits above each field
 write 00000000 6A05F79A
 write 00000001 001285B8
