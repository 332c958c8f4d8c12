import importlib.util
import os
import sys

sys.path.insert(0, os.path.join(os.environ["ETS_ROOT"], "flow"))
import pnr_hooks  # noqa: E402

pnr_hooks.post_route(ctx)  # noqa: F821

# flow/group_offset.py has the same module name, so the hook is loaded by its path
spec = importlib.util.spec_from_file_location(
    "group_offset_hook", os.path.join(os.environ["ETS_ROOT"], "flow", "hooks", "group_offset.py"))
group_offset_hook = importlib.util.module_from_spec(spec)
spec.loader.exec_module(group_offset_hook)
group_offset_hook.report(ctx, os.environ["ETS_OUT"])  # noqa: F821
