import odb


# Every shape of a routed wire as its layer and box, vias by their cuts and enclosures.
def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = piece.point.x(), piece.point.y()
                shapes += [(box.getTechLayer(), odb.Rect(box.xMin() + x, box.yMin() + y, box.xMax() + x,
                                                         box.yMax() + y)) for box in via.getBoxes()]
            else:
                shapes.append((shape.getTechLayer(), shape.getBox()))
    return shapes
