import argparse
import os

import klayout.db as db

KIT_GDS = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
METAL2 = (10, 0)
VIA1 = (19, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)
WIDTH = 0.3


def main():
    parser = argparse.ArgumentParser(description="Writes an inverter whose input A carries a Metal2 wire, as GDS "
                                                 "with a DEF that names the net.")
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("--length", type=float, required=True, help="um of Metal2 on the gate")
    parser.add_argument("--driver", action="store_true", help="join a second inverter's output by Metal3")
    args = parser.parse_args()

    kit = db.Layout()
    kit.read(KIT_GDS)
    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell("antenna_case")
    inverter = layout.create_cell("sg13g2_inv_1")
    inverter.copy_tree(kit.cell("sg13g2_inv_1"))
    layer = {name: layout.layer(*number) for name, number in
             (("metal2", METAL2), ("via1", VIA1), ("via2", VIA2), ("metal3", METAL3))}

    # Pin A of the victim, from the cell's LEF, and the wire up from it
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(db.DTrans.R0, 0.0, 0.0)))
    top.shapes(layer["via1"]).insert(db.DBox(0.3725, 1.59, 0.5625, 1.78))
    top.shapes(layer["metal2"]).insert(db.DBox(0.3125, 1.535, 0.3125 + WIDTH, 1.535 + args.length))
    components = ["- victim sg13g2_inv_1 + PLACED ( 0 0 ) N ;"]
    net = "( victim A )"

    # Pin Y of the driver, reached only on Metal3
    if args.driver:
        top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(db.DTrans.R0, 20.0, 0.0)))
        top.shapes(layer["via1"]).insert(db.DBox(20.875, 1.59, 21.065, 1.78))
        top.shapes(layer["metal2"]).insert(db.DBox(20.82, 1.535, 21.12, 5.25))
        for x in (0.3725, 20.875):
            top.shapes(layer["via2"]).insert(db.DBox(x, 5.0, x + 0.19, 5.19))
        top.shapes(layer["metal3"]).insert(db.DBox(0.3125, 4.945, 21.12, 5.245))
        components.append("- driver sg13g2_inv_1 + PLACED ( 20000 0 ) N ;")
        net = "( driver Y ) " + net
    layout.write(args.gds)

    height = int((1.535 + args.length + 10) * 1000)
    with open(args.def_file, "w") as handle:
        handle.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN antenna_case ;\n"
                     f"UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 30000 {height} ) ;\n"
                     f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n"
                     f"NETS 1 ;\n- long_wire {net} + USE SIGNAL ;\nEND NETS\nEND DESIGN\n")


if __name__ == "__main__":
    main()
