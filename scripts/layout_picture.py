#!/usr/bin/env python3
"""Draw a placed or routed database as a PNG for the README and the run records."""
import argparse
import glob
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lef", nargs="*", default=[], help="macro LEFs besides the kit's cells")
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--mark", default="", help="glob of instance names to draw as red boxes (e.g. 'spare_*')")
parser.add_argument("--mark-grow", type=float, default=1.0, help="um added round each marked box, so small cells show")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# DEF from the database
with tempfile.TemporaryDirectory() as scratch:
    def_file = os.path.join(scratch, "layout.def")
    script = os.path.join(scratch, "write_def.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {args.db}\nwrite_def {def_file}\n")
        if args.mark:
            mark_file = os.path.join(scratch, "marks.txt")
            handle.write(
                f"set marks [open {mark_file} w]\n"
                "set block [ord::get_db_block]\n"
                "set dbu [$block getDbUnitsPerMicron]\n"
                "foreach inst [$block getInsts] {\n"
                f"  if {{[string match {{{args.mark}}} [$inst getName]]}} {{\n"
                "    set box [$inst getBBox]\n"
                "    puts $marks \"[expr {[$box xMin]/double($dbu)}] [expr {[$box yMin]/double($dbu)}] "
                "[expr {[$box xMax]/double($dbu)}] [expr {[$box yMax]/double($dbu)}]\"\n"
                "  }\n"
                "}\n"
                "close $marks\n"
            )
        handle.write("exit\n")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(def_file):
        sys.exit(f"layout_picture: openroad could not write the DEF of {args.db}\n{result.stdout[-2000:]}")

    # Drawing
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = (
        [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
        + sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
        + [os.path.abspath(path) for path in args.lef]
    )
    options.lefdef_config.macro_resolution_mode = 1
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(def_file, options, True)
    if args.mark:
        boxes = [tuple(float(v) for v in line.split()) for line in open(mark_file) if line.strip()]
        if not boxes:
            sys.exit(f"layout_picture: no instance of {args.db} matches {args.mark}")
        layout = view.active_cellview().layout()
        layer = layout.layer(db.LayerInfo(10000, 0, "marks"))
        grow = args.mark_grow
        for x0, y0, x1, y1 in boxes:
            layout.top_cell().shapes(layer).insert(db.DBox(x0 - grow, y0 - grow, x1 + grow, y1 + grow))
        props = lay.LayerPropertiesNode()
        props.source = "10000/0@1"
        props.fill_color = 0xE00000
        props.frame_color = 0xE00000
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
        print(f"layout_picture: marked {len(boxes)} instances matching {args.mark}")
    view.max_hier()
    view.zoom_fit()
    box = view.active_cellview().layout().top_cell().dbbox()
    height = max(1, int(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)

print(f"layout_picture: wrote {args.out}")
