# A layout picture in at most 256 colours, at full compression, in KLayout's
# batch mode (openroad draws cells only at 0.27 um a pixel or finer):
#   klayout -zz -r flow/txc_top/shrink_png.py -rd picture=P

import pya

image = pya.QImage(picture)  # noqa: F821, from -rd
if image.isNull():
    raise SystemExit(f"shrink_png: cannot read {picture}")  # noqa: F821
indexed = image.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ColorOnly)
if not indexed.save(picture, "PNG", 0):  # noqa: F821
    raise SystemExit(f"shrink_png: cannot write {picture}")  # noqa: F821
