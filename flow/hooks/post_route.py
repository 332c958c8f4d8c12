import os
import sys

sys.path.insert(0, os.path.join(os.environ["ETS_ROOT"], "flow"))
import pnr_hooks  # noqa: E402

pnr_hooks.post_route(ctx)  # noqa: F821
__import__("group_offset").report(ctx, os.environ["ETS_OUT"])  # noqa: F821
