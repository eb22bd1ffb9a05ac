# ============================================================================
# __init__.py
# Reference model of Warmouth-MTT
# ============================================================================

from .formats import (
    CMD_INV_DESC,
    CMD_INV_KEY,
    CMD_INV_LINES,
    FAULT_BOUNDS,
    FAULT_DOMAIN,
    FAULT_HOST_READ,
    FAULT_KEY,
    FAULT_NONE,
    FAULT_NOT_PRESENT,
    FAULT_RIGHTS,
    MASK64,
    Descriptor,
    HostMemory,
    Request,
    Run,
    descriptor_address,
    page_entry,
)
from .walker import NUM_SLOTS, HostRead, TranslationModel, check_fault
