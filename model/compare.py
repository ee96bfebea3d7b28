# ============================================================================
# compare.py
# Receive alignment and masked sample comparison
# ============================================================================

from frames import ETH_CONFIG, ETH_ECPRI, ETH_ROE, ETH_VLAN, get16

COUNT_MAX = 0xFFFF

KIND_ANALYZED = 0
KIND_UNKNOWN = 1
KIND_ALIGN = 2
KIND_CONFIG = 3


def parse(frame):
    """(EtherType, received header length) after at most one VLAN tag."""
    ethertype = get16(frame, 12)
    if ethertype == ETH_VLAN:
        return get16(frame, 16), 26
    return ethertype, 22


def wire_id(frame, ethertype, header):
    if ethertype == ETH_ECPRI:
        return get16(frame, header - 4)
    return frame[header - 7]


def classify(frame, flows, enabled, lane_enabled, divert_en, ids=None):
    """(kind, flow) of a received frame, as the parser decides at beat 0.

    ids holds each flow's FLOW_ID register where it differs from the layout.
    """
    count = (len(frame) + 15) // 16
    outer = get16(frame, 12)
    if outer == ETH_CONFIG:
        return (KIND_CONFIG if divert_en else KIND_UNKNOWN), None
    ethertype, header = parse(frame)
    if count < 4 or not lane_enabled:
        return KIND_UNKNOWN, None
    if ethertype == ETH_ECPRI:
        fmt = 0
    elif ethertype == ETH_ROE:
        fmt = 1
    else:
        return KIND_UNKNOWN, None
    ident = wire_id(frame, ethertype, header)
    for flow in flows:
        if not enabled[flow.number] or flow.format != fmt:
            continue
        mask = 0xFFFF if fmt == 0 else 0xFF
        reg_id = ids[flow.number] if ids else flow.reg_id
        if (reg_id & mask) == ident:
            if header < flow.header:
                return KIND_ALIGN, flow
            return KIND_ANALYZED, flow
    return KIND_UNKNOWN, None


def mismatches(received, stored, stored_header):
    """Mismatched 16-bit samples of a received frame against its stored frame."""
    _, received_header = parse(received)
    shift = received_header - stored_header
    count = 0
    for offset in range(stored_header + 6, len(stored) - 1, 2):
        if offset + 1 + shift >= len(received):
            continue
        got = received[offset + shift:offset + shift + 2]
        if got != stored[offset:offset + 2]:
            count += 1
    return min(count, COUNT_MAX)
