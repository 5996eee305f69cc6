"""GRANULITE-TCR hand-off constraints"""

import pathlib
import sys
import tomllib

config_file, out_dir = sys.argv[1], pathlib.Path(sys.argv[2])
with open(config_file, "rb") as handle:
    config = tomllib.load(handle)

# write each mode's files as sign-off reads them, one after the other
out_dir.mkdir(parents=True, exist_ok=True)
for mode in config["mode"]:
    parts = []
    for sdc in mode["sdc"]:
        parts.append(f"# from {sdc}\n" + pathlib.Path(sdc).read_text())
    target = out_dir / f"{mode['name']}.sdc"
    target.write_text("\n".join(parts))
    print(f"handoff: wrote {target} from {', '.join(mode['sdc'])}")
