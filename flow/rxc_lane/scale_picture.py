# run as: klayout -zz -rd source=PNG -rd target=PNG -rd width=PIXELS -r scale_picture.py
import pya

# A palette of 256 colours keeps a routed layout under 300 kB.
image = pya.QImage(source)  # noqa: F821 (set by -rd)
if image.isNull():
    raise SystemExit(f"scale_picture: cannot read {source}")  # noqa: F821
small = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)  # noqa: F821
small = small.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither)
if not small.save(target, "PNG"):  # noqa: F821
    raise SystemExit(f"scale_picture: cannot write {target}")  # noqa: F821
