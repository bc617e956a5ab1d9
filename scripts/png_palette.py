# Rewrites a PNG with a palette of 64 colours, which keeps a layout picture small

import sys

from PIL import Image

for path in sys.argv[1:]:
    Image.open(path).convert("RGB").quantize(64).save(path, optimize=True)
