"""Copies the SS timing views with the late clock-to-output of ref_ready
made 20 ps shorter at every point."""

import re
import shutil
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
shutil.copy(source / "wacke_dpd_ss_early.lib", target)

text = (source / "wacke_dpd_ss_late.lib").read_text()
pin = text.index('pin ("ref_ready")')
table = text.index("cell_rise(delay)", pin)
end = text.index("}", table)


def shorten(match):
    return ", ".join(f"{float(value) - 20:.3f}" for value in match.group(0).split(", "))


damaged = re.sub(r"-?\d+\.\d+(, -?\d+\.\d+)*", shorten, text[table:end])
(target / "wacke_dpd_ss_late.lib").write_text(text[:table] + damaged + text[end:])
print(f"view_timing_damage: ref_ready cell_rise shortened by 20 ps in {target}")
