import json
from pathlib import Path

# OUTLINE TARGETS
# The specification's shape and starting utilization of each outline, keyed
# by the name of the outline's settings file. The checks hold both the
# settings and the built design to these, so a settings file that drifts
# from them fails even though the floorplan follows it faithfully.
TARGETS = {
    "rpn_head": {"shape": "3:2", "aspect": 1.5, "utilization": 0.53},
    "rpn_head_compact": {"shape": "1:1", "aspect": 1.0, "utilization": 0.60},
}


def outline_target(settings_file):
    name = Path(settings_file).stem
    if name not in TARGETS:
        raise SystemExit(f"no outline target for settings '{name}' (known: {', '.join(sorted(TARGETS))})")
    return name, TARGETS[name]


def settings_misses(settings_file):
    name, target = outline_target(settings_file)
    settings = json.loads(Path(settings_file).read_text())
    misses = []
    if settings.get("outline") != target["shape"]:
        misses.append(f"settings {name} give the outline {settings.get('outline')}, the target is {target['shape']}")
    for key in ("aspect", "utilization"):
        if abs(settings.get(key, -1.0) - target[key]) > 1e-9:
            misses.append(f"settings {name} give {key} {settings.get(key)}, the target is {target[key]}")
    return misses
