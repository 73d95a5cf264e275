#!/usr/bin/env python3
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts" / "checks"))
from layout_reader import read_def  # noqa: E402

PIN_DEPTH = 0.084
PIN_WIDTH = 0.024


def edge_of(die, x, y):
    x0, y0, x1, y1 = die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def pin_rect(edge, x, y, width, height):
    if edge == "west":
        return 0, y - PIN_WIDTH / 2, PIN_DEPTH, y + PIN_WIDTH / 2
    if edge == "east":
        return width - PIN_DEPTH, y - PIN_WIDTH / 2, width, y + PIN_WIDTH / 2
    if edge == "south":
        return x - PIN_WIDTH / 2, 0, x + PIN_WIDTH / 2, PIN_DEPTH
    return x - PIN_WIDTH / 2, height - PIN_DEPTH, x + PIN_WIDTH / 2, height


def main():
    kind, floorplan_path, output = sys.argv[1:4]
    floorplan = read_def(floorplan_path, with_nets=False)
    x0, y0, x1, y1 = floorplan.die
    width, height = x1 - x0, y1 - y0
    size = (width + 0.54, height) if kind == "size" else (width, height)
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", "MACRO fetlar_pfu", "  CLASS BLOCK ;", f"  SIZE {size[0]:.3f} BY {size[1]:.3f} ;"]

    # SIGNAL PINS
    moved_edge = moved_layer = False
    for name, pin in sorted(floorplan.pins.items()):
        if pin.use in ("POWER", "GROUND"):
            continue
        if kind == "missing_pin" and name == "clk":
            continue
        edge = edge_of(floorplan.die, pin.x, pin.y)
        layer = pin.layer
        if kind == "pin_layer" and edge in ("west", "east") and not moved_layer:
            layer, moved_layer = "M5", True
        if kind == "pin_edge" and edge == "north" and not moved_edge:
            edge, moved_edge = "south", True
        rect = pin_rect(edge, pin.x - x0, pin.y - y0, width, height)
        lines += [f"  PIN {name}", f"    DIRECTION {pin.direction or 'INPUT'} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", "        RECT  {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect), "    END",
                  f"  END {name}"]

    # SUPPLY PINS
    for name, use, x in (("VDD", "POWER", 10.0), ("VSS", "GROUND", 12.0)):
        layer = "V7" if kind == "v7_supply" and name == "VDD" else "M7"
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", f"      LAYER {layer} ;",
                  f"        RECT  {x:.3f} 2.151 {x + 0.544:.3f} {height - 2.151:.3f} ;", "    END", f"  END {name}"]

    # OBSTRUCTIONS
    layers = [f"M{number}" for number in range(1, 8)]
    if kind == "no_m6_obs":
        layers.remove("M6")
    if kind == "m8":
        layers.append("M8")
    lines.append("  OBS")
    for layer in layers:
        lines += [f"    LAYER {layer} ;", f"     RECT  0 0 {width:.3f} {height:.3f} ;"]
    if kind == "garbled":
        lines.append("     RECTANGLE 0 0 1 1 ;")
    lines.append("  END")
    if kind != "cut":
        lines += ["END fetlar_pfu", "END LIBRARY"]
    Path(output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
