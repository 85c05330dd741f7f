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
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# DEF from the database
with tempfile.TemporaryDirectory() as scratch:
    def_file = os.path.join(scratch, "layout.def")
    script = os.path.join(scratch, "write_def.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {args.db}\nwrite_def {def_file}\nexit\n")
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
    view.max_hier()
    view.zoom_fit()
    box = view.active_cellview().layout().top_cell().dbbox()
    height = max(1, int(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)

print(f"layout_picture: wrote {args.out}")
