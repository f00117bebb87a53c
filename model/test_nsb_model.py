import json
import pathlib
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import nsb_model

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "nsb_model"


class HandWorkedCases(unittest.TestCase):
    def test_cases_exist(self):
        self.assertGreaterEqual(len(sorted(CASES.glob("*.json"))), 5, "hand-worked cases missing from %s" % CASES)

    def test_cases(self):
        for path in sorted(CASES.glob("*.json")):
            with self.subTest(case=path.name):
                case = json.loads(path.read_text())
                expect = case["expect"]
                self.assertTrue(expect.get("completions"), "case expects no completion")
                outcome = nsb_model.simulate(case["input"])
                for key, value in expect.items():
                    self.assertEqual(outcome[key], value, "%s differs" % key)


# TAG EXHAUSTION

def read_entry(sq, slot, cid, nsid, lba):
    return {"sqe": {"sq": sq, "slot": slot, "opcode": 2, "cid": cid, "nsid": nsid,
                    "slba": lba, "nlb": 0, "prp1": 0x100000 + 0x1000 * cid}}


class TagExhaustion(unittest.TestCase):
    def setUp(self):
        self.bridge = nsb_model.Bridge(disk={"1:%d" % cid: {"hold": True} for cid in range(33)})
        for step in [
            {"namespace": {"nsid": 1, "port": 4}},
            {"namespace": {"nsid": 2, "port": 5}},
            {"create_cq": {"qid": 1, "entries": 64, "vector": 3}},
            {"create_sq": {"qid": 1, "entries": 64, "cq": 1}},
            {"create_sq": {"qid": 2, "entries": 4, "cq": 1}},
        ]:
            self.bridge.step(step)
        for cid in range(33):
            self.bridge.step(read_entry(1, cid, cid, 1, cid))
        self.bridge.step(read_entry(2, 0, 50, 2, 7))
        self.bridge.step({"sq_tail": {"sq": 1, "tail": 33}})
        self.bridge.step({"sq_tail": {"sq": 2, "tail": 1}})

    def test_thirty_third_command_waits_without_blocking_other_queues(self):
        outcome = self.bridge.outcome()
        self.assertEqual(len(outcome["disk"]["4"]), 32)
        self.assertEqual(outcome["disk"]["5"][0]["cid"], 50)
        self.assertEqual([entry["cid"] for entry in outcome["completions"]], [50])
        self.assertEqual(outcome["completions"][0]["sq_head"], 1)
        self.assertEqual(self.bridge.sqs[1].fetch, 32)

    def test_freed_tag_lets_the_dropped_entry_in(self):
        self.bridge.step({"release": {"sq": 1, "cid": 5}})
        outcome = self.bridge.outcome()
        self.assertEqual(len(outcome["disk"]["4"]), 33)
        self.assertEqual(outcome["disk"]["4"][32]["cid"], 32)
        self.assertEqual([entry["cid"] for entry in outcome["completions"]], [50, 5])
        # The tag is freed only once its CQE is built, so that CQE cannot count the retaken entry.
        self.assertEqual(outcome["completions"][1]["sq_head"], 32)


if __name__ == "__main__":
    unittest.main()
