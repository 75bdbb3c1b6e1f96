Identifier of dwu_q256_eco in the reference model: a ring read of ID
returns the queue depth field for the model's own queue depth, with
128 << value entries in bits 7:4. No case file changes, because the
generated cases hold no identifier read.
Applied by make to the copy of the model in build/dwu_q256_eco/src.

--- a/model/dwu_model.py
+++ b/model/dwu_model.py
@@ -19,6 +19,7 @@
 ADDR_COUNTER = 0x20
 
 ID_VALUE = 0x44570100
+ID_QUEUE_DEPTH_SHIFT = 4
 
 DEFAULT_CONTROL = 0x00000001
 DEFAULT_CLEAR_VALUE = 0x00FFFFFF
@@ -211,7 +212,8 @@
 
     def ring_read(self, address):
         if address == ADDR_ID:
-            return ID_VALUE
+            # queue depth in bits 7:4
+            return ID_VALUE | ((self.entries // 128).bit_length() - 1) << ID_QUEUE_DEPTH_SHIFT
         if address in REGISTER_MASK:
             return self.ring[address]
         if address == ADDR_STATUS:
