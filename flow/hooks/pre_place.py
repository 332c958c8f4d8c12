import os
import sys

sys.path.insert(0, os.path.join(os.environ["ETS_ROOT"], "flow"))
import pnr_hooks  # noqa: E402

pnr_hooks.pre_place(ctx)  # noqa: F821
