# ----------------------------------------------------------------------------
# stream.py  GDS of tce from the final DEF
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(description="Merge the final DEF with the cell layouts into one GDS.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology with the layer map")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LEF paths are made absolute, because KLayout counts them from the DEF's
# folder and a missed LEF drops the signal vias with only a warning. Every
# cell comes from the GDS files: the SRAM LEF has no FOREIGN statement, so
# the default mode would stream its abstract.
technology = kdb.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
config.macro_resolution_mode = 2

layout = kdb.Layout()
layout.read(args.def_file, options)

top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: no cell {args.top} in {args.def_file}")

empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                if layout.cell(instance.cell_index).bbox().empty()})
if empty:
    sys.exit(f"stream: cells without a layout: {' '.join(empty[:10])}")

top.write(args.out)
print(f"stream: wrote {args.out} with {top.child_instances()} instances")
