"""Write a copy of a layout with one standard cell moved, as a bad input for the GDS XOR."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell", required=True, help="the master of the cell to move")
    parser.add_argument("--dx", type=float, default=0.46, help="um to the east, one site of the row")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    master = layout.cell(args.cell)
    if top is None or master is None:
        sys.exit(f"shift_cell_gds: {args.gds} has no cell {args.top if top is None else args.cell}")

    # The instance nearest the middle of the block, so that a rerun picks the same one.
    middle = top.bbox().center()
    placed = [instance for instance in top.each_inst() if instance.cell_index == master.cell_index()]
    if not placed:
        sys.exit(f"shift_cell_gds: {args.top} places no {args.cell}")
    instance = min(placed, key=lambda item: (item.bbox().center().distance(middle), item.bbox().left, item.bbox().bottom))
    before = instance.dbbox().p1
    instance.transform(db.Trans(round(args.dx / layout.dbu), 0))
    after = instance.dbbox().p1

    layout.write(args.out)
    print(f"shift_cell_gds: moved {args.cell} from ({before.x:.3f}, {before.y:.3f}) "
          f"to ({after.x:.3f}, {after.y:.3f}) um in {args.out}")


if __name__ == "__main__":
    main()
