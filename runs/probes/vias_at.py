# ============================================================================
# vias_at.py : nets with a via of a given layer near a point
# ============================================================================
# Probe of run drc_v1_1 (runs/runs.csv), to name the nets at a marker of the
# sign-off deck. Usage:
#     openroad -python runs/probes/vias_at.py DB.odb NAME X_UM Y_UM REACH_UM
# It prints each signal net with a via whose name holds NAME (VIA12 is the
# kit's V1; an empty NAME takes every via) within REACH_UM of (X_UM, Y_UM),
# and fails when none is found. Special nets are not read. drc_v1_1 ran it
# with an empty NAME and a reach of 0.4 um.

import sys

import odb

db_file, layer_name, x_um, y_um, reach_um = sys.argv[1:6]
db = odb.dbDatabase.create()
odb.read_db(db, db_file)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
x, y, reach = (round(float(v) * dbu) for v in (x_um, y_um, reach_um))

found = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint()[:2]
            continue
        if opcode == odb.dbWireDecoder.TECH_VIA:
            name = decoder.getTechVia().getName()
        elif opcode == odb.dbWireDecoder.VIA:
            name = decoder.getVia().getName()
        else:
            continue
        if layer_name not in name or point is None:
            continue
        px, py = point
        if abs(px - x) > reach or abs(py - y) > reach:
            continue
        found += 1
        print(f"{net.getName()}  {name}  at ({px / dbu:.3f}, {py / dbu:.3f})")
if not found:
    print(f"Error: no {layer_name} via within {reach_um} um of ({x_um}, {y_um})")
    sys.exit(1)
