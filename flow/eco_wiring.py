"""Helpers that the ECO route stage and its check share."""
import odb


def wire_shapes(wire):
    """Yields the shapes of a net's wire: wire segments, vias and patches."""
    path_iterator = odb.dbWirePathItr()
    path_iterator.begin(wire)
    path = odb.dbWirePath()
    while path_iterator.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while path_iterator.getNextShape(path_shape):
            yield path_shape.shape
