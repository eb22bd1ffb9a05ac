--- a/model/mtt_model/__init__.py
+++ b/model/mtt_model/__init__.py
@@ -15,11 +15,19 @@
     FAULT_NOT_PRESENT,
     FAULT_RIGHTS,
     MASK64,
+    REG_COUNTERS,
+    REG_FAULT_INFO,
+    REG_FAULT_OFFSET,
+    REG_FAULT_STATUS,
+    REG_ID,
+    REVISION_FAULT_OFFSET,
+    REVISION_FIRST,
     Descriptor,
     HostMemory,
     Request,
     Run,
     descriptor_address,
+    id_value,
     page_entry,
 )
 from .walker import NUM_SLOTS, HostRead, TranslationModel, check_fault
--- a/model/mtt_model/formats.py
+++ b/model/mtt_model/formats.py
@@ -21,6 +21,19 @@
 CMD_INV_DESC = 2
 CMD_INV_LINES = 3
 
+# register byte addresses
+REG_ID = 0x000
+REG_FAULT_STATUS = 0x020
+REG_FAULT_INFO = 0x024
+REG_FAULT_OFFSET = 0x028
+REG_COUNTERS = 0x040
+
+# ID bits 7:0 are the revision, and FAULT_OFFSET came with revision 2
+ID_PREFIX = 0x4D5454
+REVISION_FIRST = 0x01
+REVISION_FAULT_OFFSET = 0x02
+OFFSET_MASK = (1 << 20) - 1
+
 SHIFT_MIN = 12
 SHIFT_MAX = 30
 
@@ -87,6 +100,10 @@
         return self.valid and self.key == key and SHIFT_MIN <= self.shift <= SHIFT_MAX
 
 
+def id_value(revision):
+    return ID_PREFIX << 8 | revision & 0xFF
+
+
 def page_entry(address, present=True):
     return (address & MASK64 & ~1) | int(present)
 
--- a/model/mtt_model/walker.py
+++ b/model/mtt_model/walker.py
@@ -21,11 +21,19 @@
     FAULT_RIGHTS,
     LINE_BYTES,
     MASK64,
+    OFFSET_MASK,
+    REG_COUNTERS,
+    REG_FAULT_INFO,
+    REG_FAULT_OFFSET,
+    REG_FAULT_STATUS,
+    REG_ID,
+    REVISION_FAULT_OFFSET,
     SHIFT_MAX,
     SHIFT_MIN,
     Descriptor,
     Run,
     descriptor_address,
+    id_value,
 )
 
 NUM_SLOTS = 20
@@ -112,8 +120,9 @@
 
 class TranslationModel:
 
-    def __init__(self, memory, table_base=0, slots=NUM_SLOTS):
+    def __init__(self, memory, table_base=0, slots=NUM_SLOTS, revision=REVISION_FAULT_OFFSET):
         self.memory = memory
+        self.revision = revision
         self.table_base = table_base & ~0x3F & MASK64
         self.slot_count = slots
         # run_ready low holds every slot, so nothing releases
@@ -135,6 +144,7 @@
         self.counters = dict.fromkeys(("requests", "runs", "desc_miss", "line_miss", "joins", "faults"), 0)
         self.fault_status = 0
         self.fault_info = None
+        self.fault_offset = 0
 
     # ------------------------------------------------------------ ports
 
@@ -201,6 +211,25 @@
     def clear_fault_status(self, mask):
         self.fault_status &= ~mask
 
+    # ID and the core-side registers only, as the fabric side is not modelled
+    def read_register(self, address):
+        counter_names = list(self.counters)
+        if address == REG_ID:
+            return id_value(self.revision)
+        if address == REG_FAULT_STATUS:
+            return self.fault_status & 0x7E
+        if address == REG_FAULT_INFO:
+            if self.fault_info is None:
+                return 0
+            code, tag = self.fault_info
+            return (tag & 0xFFF) << 16 | code
+        if address == REG_FAULT_OFFSET:
+            # an unused address before revision 2
+            return self.fault_offset if self.revision >= REVISION_FAULT_OFFSET else 0
+        if REG_COUNTERS <= address < REG_COUNTERS + 4 * len(counter_names) and address % 4 == 0:
+            return self.counters[counter_names[(address - REG_COUNTERS) // 4]]
+        raise ValueError(f"register {address:#05x} is not modelled")
+
     # A core reset ends every request in flight without a further run. A
     # command not yet done is reported done, and needs no second issue,
     # because the sweep after the reset drops every cached descriptor and
@@ -223,6 +252,7 @@
         self.counters = dict.fromkeys(self.counters, 0)
         self.fault_status = 0
         self.fault_info = None
+        self.fault_offset = 0
 
     @property
     def idle(self):
@@ -493,6 +523,7 @@
             self._count("faults")
             if self.fault_status == 0:
                 self.fault_info = (run.fault, run.tag)
+                self.fault_offset = run.offset & OFFSET_MASK
             self.fault_status |= 1 << run.fault
 
     # ------------------------------------------------------------ counters
--- a/model/tests/test_registers.py
+++ b/model/tests/test_registers.py
@@ -0,0 +1,123 @@
+# ============================================================================
+# test_registers.py
+# ID revision and fault registers of the model
+# ============================================================================
+
+import pytest
+
+from conftest import KEY, PD, TABLE_BASE, VA_BASE
+from mtt_model import (
+    FAULT_BOUNDS,
+    FAULT_DOMAIN,
+    FAULT_HOST_READ,
+    FAULT_KEY,
+    FAULT_NOT_PRESENT,
+    FAULT_RIGHTS,
+    REG_FAULT_INFO,
+    REG_FAULT_OFFSET,
+    REG_FAULT_STATUS,
+    REG_ID,
+    REVISION_FIRST,
+    Request,
+    TranslationModel,
+    descriptor_address,
+)
+
+PAGE = 4096
+ABSENT_PAGE = 50
+FAILED_LINE_PAGE = 24
+BYTE = 0x123
+
+
+def request(first_page, last_page, tag, byte=BYTE, pd=PD, access=0x1, key=KEY):
+    start = first_page * PAGE + byte
+    return Request(key, VA_BASE + start, (last_page + 1) * PAGE - start, pd, access, tag)
+
+
+@pytest.fixture
+def space(memory, region):
+    # 64 pages at 4 KB, page 50 absent and the line of pages 24 to 31 failing
+    built = region(length=64 * PAGE, rights=0x3)
+    built.map_contiguous(0, 64, 0x0000_0001_0000_0000)
+    built.map(ABSENT_PAGE, [0x0000_0009_0000_0000], present=False)
+    memory.fail(built.line_address(FAILED_LINE_PAGE), count=None)
+    return built
+
+
+def fault_registers(model):
+    return (model.read_register(REG_FAULT_STATUS),
+            model.read_register(REG_FAULT_INFO),
+            model.read_register(REG_FAULT_OFFSET))
+
+
+# ---------------------------------------------------------------- ID
+
+def test_id_by_revision(memory, space):
+    current = TranslationModel(memory, TABLE_BASE)
+    first = TranslationModel(memory, TABLE_BASE, revision=REVISION_FIRST)
+    assert current.read_register(REG_ID) == 0x4D54_5402
+    assert first.read_register(REG_ID) == 0x4D54_5401
+
+    # 0x028 is an unused address in the first revision
+    for model in (current, first):
+        model.translate([request(40, 55, tag=3)])
+    assert current.read_register(REG_FAULT_OFFSET) == ABSENT_PAGE * PAGE - (40 * PAGE + BYTE)
+    assert first.read_register(REG_FAULT_OFFSET) == 0
+
+
+# ---------------------------------------------------------------- offset by fault
+
+CASES = [
+    ("key", Request(KEY ^ 0x100, VA_BASE, 16, PD, 0x1, 11), FAULT_KEY, 0),
+    ("bounds", Request(KEY, VA_BASE - 1, 16, PD, 0x1, 12), FAULT_BOUNDS, 0),
+    ("rights", Request(KEY, VA_BASE, 16, PD, 0x4, 13), FAULT_RIGHTS, 0),
+    ("domain", Request(KEY, VA_BASE, 16, PD + 1, 0x1, 14), FAULT_DOMAIN, 0),
+    ("page not present", request(40, 55, tag=15), FAULT_NOT_PRESENT, ABSENT_PAGE * PAGE - (40 * PAGE + BYTE)),
+    ("failed line", request(5, 30, tag=16), FAULT_HOST_READ, FAILED_LINE_PAGE * PAGE - (5 * PAGE + BYTE)),
+]
+
+
+@pytest.mark.parametrize("name, sent, code, offset", CASES, ids=[case[0] for case in CASES])
+def test_fault_offset_of_each_code(model, space, name, sent, code, offset):
+    runs = model.translate([sent])
+    assert (runs[-1].fault, runs[-1].offset) == (code, offset)
+    assert fault_registers(model) == (1 << code, sent.tag << 16 | code, offset)
+
+
+def test_fault_offset_of_failed_descriptor_read(memory, model, space):
+    memory.fail(descriptor_address(TABLE_BASE, KEY))
+    model.translate([request(40, 55, tag=17)])
+    assert fault_registers(model) == (1 << FAULT_HOST_READ, 17 << 16 | FAULT_HOST_READ, 0)
+
+
+# ---------------------------------------------------------------- first fault after a clear
+
+def test_fault_offset_keeps_first_fault(model, space):
+    first = request(40, 55, tag=21)
+    model.translate([first, request(5, 30, tag=22), Request(KEY, VA_BASE, 16, PD + 1, 0x1, 23)])
+    expected_offset = ABSENT_PAGE * PAGE - (40 * PAGE + BYTE)
+    assert fault_registers(model)[1:] == (21 << 16 | FAULT_NOT_PRESENT, expected_offset)
+
+    # a partial clear leaves FAULT_STATUS set, so nothing loads
+    model.clear_fault_status(1 << FAULT_NOT_PRESENT)
+    model.translate([request(45, 55, tag=24)])
+    assert fault_registers(model)[1:] == (21 << 16 | FAULT_NOT_PRESENT, expected_offset)
+
+    # after a full clear the offset holds until the next fault loads it
+    model.clear_fault_status(0x7E)
+    assert fault_registers(model) == (0, 21 << 16 | FAULT_NOT_PRESENT, expected_offset)
+    model.translate([request(20, 30, tag=25)])
+    assert fault_registers(model) == (1 << FAULT_HOST_READ, 25 << 16 | FAULT_HOST_READ,
+                                      FAILED_LINE_PAGE * PAGE - (20 * PAGE + BYTE))
+
+    model.clear_fault_status(0x7E)
+    model.translate([Request(KEY, VA_BASE - 1, 16, PD, 0x1, 26)])
+    assert fault_registers(model) == (1 << FAULT_BOUNDS, 26 << 16 | FAULT_BOUNDS, 0)
+
+
+def test_core_reset_clears_fault_offset(model, space):
+    model.translate([request(40, 55, tag=31)])
+    assert model.read_register(REG_FAULT_OFFSET) != 0
+
+    model.core_reset()
+    assert fault_registers(model) == (0, 0, 0)
