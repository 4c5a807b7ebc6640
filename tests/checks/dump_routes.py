# Routed segment dump

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
for name in sys.argv[2:]:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        print(f'net {name} unrouted')
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layer = None
    previous = None

    # Print each straight piece and each via in decoder order
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer().getName()
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            point = (point[0], point[1])
            if previous is not None and point != previous:
                print(f'net {name} wire {layer} {previous[0]} {previous[1]} {point[0]} {point[1]}')
            previous = point
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            print(f'net {name} via {via.getName()} {previous[0]} {previous[1]}')
            bottom = via.getBottomLayer().getName()
            layer = via.getTopLayer().getName() if layer == bottom else bottom
        elif opcode == odb.dbWireDecoder.VIA:
            print(f'net {name} via {decoder.getVia().getName()} {previous[0]} {previous[1]}')
            via = decoder.getVia()
            bottom = via.getBottomLayer().getName()
            layer = via.getTopLayer().getName() if layer == bottom else bottom
        elif opcode == odb.dbWireDecoder.RECT:
            print(f'net {name} patch')
    for term in net.getITerms():
        for shape_layer, rect in term.getGeometries():
            print(f'net {name} pin {term.getInst().getName()}/{term.getMTerm().getName()} '
                  f'{shape_layer.getName()} {rect.xMin()} {rect.yMin()} {rect.xMax()} {rect.yMax()}')
    for term in net.getBTerms():
        for bpin in term.getBPins():
            for box in bpin.getBoxes():
                print(f'net {name} pin {term.getName()} {box.getTechLayer().getName()} '
                      f'{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}')
sys.stdout.flush()
