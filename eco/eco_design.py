"""Write the design description of a patched copy of the sources.

Usage: python3 eco/eco_design.py DESIGN_JSON COPY_DIR PATCH... > OUT_JSON

Every path of DESIGN_JSON that a PATCH changes (its '+++ b/PATH' lines) is
replaced by the same path under COPY_DIR; every other path stays, so the
unchanged frozen files are read where they are. DESIGN_JSON is the patched
copy when a patch changes the description itself (a bench run added).
"""

import json
import re
import sys


def changed_paths(patch_file):
    """Paths that the patch writes, relative to the project's root."""
    paths = []
    with open(patch_file) as handle:
        for line in handle:
            match = re.match(r"\+\+\+ b/(\S+)", line)
            if match:
                paths.append(match.group(1))
    if not paths:
        raise SystemExit("%s: no '+++ b/' line" % patch_file)
    return paths


def redirect(value, changed, copy_dir):
    """The path, or its patched copy; lists and objects are walked."""
    if isinstance(value, str):
        return "%s/%s" % (copy_dir, value) if value in changed else value
    if isinstance(value, list):
        return [redirect(item, changed, copy_dir) for item in value]
    if isinstance(value, dict):
        return dict((key, redirect(item, changed, copy_dir)) for key, item in value.items())
    return value


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    design_file, copy_dir = sys.argv[1:3]
    with open(design_file) as handle:
        design = json.load(handle)
    changed = set()
    for patch_file in sys.argv[3:]:
        changed.update(changed_paths(patch_file))
    patched = redirect(design, changed, copy_dir.rstrip("/"))
    # a changed source that the design does not name would never be read
    named = json.dumps(patched)
    # (the vector generator and its scenes are read by the model's tests only)
    read_by_design = [path for path in sorted(changed)
                      if path.endswith(".sv") or path == design.get("model")]
    missing = [path for path in read_by_design
               if "%s/%s" % (copy_dir.rstrip("/"), path) not in named]
    if missing:
        raise SystemExit("patched but not named in %s: %s" % (design_file, ", ".join(missing)))
    json.dump(patched, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
