import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow"))
import check_runs  # noqa: E402

LOCK = {
    "nets": {
        "shell.a": [["X1/Y1/W0", ""], ["X2/Y1/W1", "X1/Y1/P0"]],
        "shell.b": [["X5/Y5/W0", ""], ["X5/Y6/W1", "X5/Y5/P1"], ["X5/Y7/W2", "X5/Y6/P2"]],
    },
    "drivers": {"shell.a": "shell.ff_a.Q", "shell.b": "shell.ff_b.Q"},
}


def run_dump(nets, drivers=None):
    return {"nets": nets, "drivers": drivers if drivers is not None else dict(LOCK["drivers"])}


def test_kept_routes_pass():
    failures = []
    routing = run_dump({name: list(reversed(route)) for name, route in LOCK["nets"].items()})
    routing["nets"]["shell.extra"] = [["X9/Y9/W0", ""], ["X9/Y8/W1", "X9/Y9/P9"]]
    routing["drivers"]["shell.extra"] = "shell.ff_x.Q"
    assert check_runs.check_locked_routes("A_1", LOCK, routing, failures)
    assert failures == []


def test_renamed_net_is_matched_by_driver():
    failures = []
    routing = run_dump({"shell.a_renamed": LOCK["nets"]["shell.a"], "shell.b": LOCK["nets"]["shell.b"]},
                       {"shell.a_renamed": "shell.ff_a.Q", "shell.b": "shell.ff_b.Q"})
    assert check_runs.check_locked_routes("A_1", LOCK, routing, failures)


def test_route_off_its_lock_fails():
    failures = []
    nets = {name: [list(entry) for entry in route] for name, route in LOCK["nets"].items()}
    nets["shell.b"][2] = ["X6/Y7/W2", "X5/Y6/P3"]
    assert not check_runs.check_locked_routes("B_3", LOCK, run_dump(nets), failures)
    assert len(failures) == 1 and "routed off their lock" in failures[0] and "shell.ff_b.Q" in failures[0]


def test_missing_locked_net_fails():
    failures = []
    nets = {"shell.a": LOCK["nets"]["shell.a"]}
    assert not check_runs.check_locked_routes("B_3", LOCK, run_dump(nets), failures)
    assert len(failures) == 1 and "not in its routing dump" in failures[0]
