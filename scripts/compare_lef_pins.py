#!/usr/bin/env python3
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE"}


class LefError(Exception):
    pass


def read_pins(path):
    if not Path(path).is_file():
        raise LefError(f"{path}: missing")
    pins = {}
    pin = None
    port = None
    layer = None
    macros = 0
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            where = f"{path}:{number}"

            if pin is None:
                if words[0] == "MACRO":
                    macros += 1
                elif words[0] == "PIN":
                    if len(words) != 2:
                        raise LefError(f"{where}: unparsed pin line: {line}")
                    if words[1] in pins:
                        raise LefError(f"{where}: pin {words[1]} given twice")
                    pin = {"name": words[1], "DIRECTION": None, "USE": None, "SHAPE": None, "ports": []}
                continue

            # inside a port: layers and rectangles
            if port is not None:
                if words[0] == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif words[0] == "RECT" and len(words) == 5 and layer is not None:
                    try:
                        rectangle = tuple(Decimal(value) for value in words[1:])
                    except InvalidOperation:
                        raise LefError(f"{where}: unparsed rectangle in pin {pin['name']}: {line}")
                    port.append((layer, rectangle))
                elif words == ["END"]:
                    if not port:
                        raise LefError(f"{where}: port of pin {pin['name']} has no rectangle")
                    pin["ports"].append(sorted(port))
                    port = None
                    layer = None
                else:
                    raise LefError(f"{where}: unparsed line in a port of pin {pin['name']}: {line}")
                continue

            if words[0] in PIN_STATEMENTS and len(words) == 2:
                pin[words[0]] = words[1]
            elif words == ["PORT"]:
                port = []
            elif words[0] == "END" and words[1:] == [pin["name"]]:
                if pin["DIRECTION"] is None or not pin["ports"]:
                    raise LefError(f"{where}: pin {pin['name']} has no direction or no port")
                pin["ports"].sort()
                pins[pin["name"]] = pin
                pin = None
            else:
                raise LefError(f"{where}: unparsed line in pin {pin['name']}: {line}")

    if pin is not None:
        raise LefError(f"{path}: pin {pin['name']} has no END, the file is cut short")
    if macros != 1 or not pins:
        raise LefError(f"{path}: {macros} macros and {len(pins)} pins, one macro with pins expected")
    return pins


def shape_text(shape):
    layer, rectangle = shape
    return f"{layer} " + " ".join(str(value) for value in rectangle)


def port_differences(name, block_ports, reference_ports):
    differences = []
    if len(block_ports) != len(reference_ports):
        differences.append(f"pin {name}: {len(block_ports)} ports, reference {len(reference_ports)}")
    for index, (block_port, reference_port) in enumerate(zip(block_ports, reference_ports)):
        for shape in block_port:
            if shape not in reference_port:
                differences.append(f"pin {name} port {index}: {shape_text(shape)} not in the reference")
        for shape in reference_port:
            if shape not in block_port:
                differences.append(f"pin {name} port {index}: reference {shape_text(shape)} missing")
    return differences


def compare(block, reference):
    differences = []
    for name in sorted(set(reference) - set(block)):
        differences.append(f"pin {name} missing, in the reference only")
    for name in sorted(set(block) - set(reference)):
        differences.append(f"pin {name} added, not in the reference")
    for name in sorted(set(block) & set(reference)):
        for field in ("DIRECTION", "USE", "SHAPE"):
            if block[name][field] != reference[name][field]:
                differences.append(f"pin {name}: {field.lower()} {block[name][field]}, reference {reference[name][field]}")
        differences += port_differences(name, block[name]["ports"], reference[name]["ports"])
    return differences


def main():
    if len(sys.argv) != 3:
        sys.exit("check_lef_pins: usage: compare_lef_pins.py BLOCK.lef REFERENCE.lef")
    block_path, reference_path = sys.argv[1:]
    try:
        block = read_pins(block_path)
        reference = read_pins(reference_path)
    except (LefError, OSError) as error:
        print(f"MISS {error}")
        print("check_lef_pins: a view could not be read")
        sys.exit(1)

    differences = compare(block, reference)
    for difference in differences:
        print(f"MISS {difference}")
    if differences:
        print(f"check_lef_pins: {len(differences)} differences between {block_path} and {reference_path}")
        sys.exit(1)
    shapes = sum(len(port) for pin in block.values() for port in pin["ports"])
    print(f"check_lef_pins: {len(block)} pins and {shapes} port shapes equal in {block_path} and {reference_path}")


if __name__ == "__main__":
    main()
