import os
import sys

import pya as db

# Two GDS files hold the same cells, instances and shapes; the dates that a
# writer stamps on each structure are left out.
first, second = os.environ["GDS_FIRST"], os.environ["GDS_SECOND"]
layouts = []
for path in (first, second):
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)
diff = db.LayoutDiff()
same = diff.compare(layouts[0], layouts[1], 0)
if not same:
    print(f"FAIL {second} differs from {first} in cells, instances or shapes")
    sys.exit(1)
print(f"PASS {second} holds the cells, instances and shapes of {first}")
