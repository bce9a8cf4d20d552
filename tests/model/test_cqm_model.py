"""Self-test of the reference model on worked examples."""

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import cqm_model as m  # noqa: E402


def example_mismatches(committed, length, elapsed_slots):
    """Differences from the interface's worked example (W = 81, C = -12800)."""
    profile = m.Profile(cir=160, inv_cir=6554, cbs=16000)
    state = m.QueueState(committed=committed, last=1000, aged=False)
    outcome = m.evaluate(state, profile, m.TYPE_LINK, m.COLOR_GREEN, length, 1000 + elapsed_slots)
    expected = {"departure": 81, "grade": m.GRADE_COMMITTED, "committed": -12800}
    found = {"departure": outcome.departure, "grade": outcome.grade,
             "committed": outcome.state.committed}
    return {key: (found[key], expected[key]) for key in expected if found[key] != expected[key]}


class WorkedExample(unittest.TestCase):

    def test_example(self):
        self.assertEqual(example_mismatches(8000, 1500, 20), {})

    def test_wrong_inputs_are_seen(self):
        self.assertIn("committed", example_mismatches(8001, 1500, 20))
        self.assertIn("departure", example_mismatches(8000, 1510, 20))
        self.assertIn("departure", example_mismatches(8000, 1500, 22))


class Arithmetic(unittest.TestCase):

    def test_refill_stops_at_burst(self):
        profile = m.Profile(cir=160, inv_cir=6554, cbs=16000)
        outcome = m.evaluate(m.QueueState(), profile, m.TYPE_LINK, m.COLOR_GREEN, 1000, 5)
        self.assertEqual((outcome.departure, outcome.state.committed), (0, 0))

    def test_green_falls_to_excess(self):
        profile = m.Profile(cir=16, inv_cir=65536, eir=16, inv_eir=65536, ebs=1600)
        outcome = m.evaluate(m.QueueState(), profile, m.TYPE_LINK, m.COLOR_GREEN, 100, 5)
        self.assertEqual((outcome.bucket, outcome.grade, outcome.departure), ("excess", 1, 0))
        self.assertEqual(outcome.state.excess, 0)

    def test_green_takes_smaller_wait(self):
        profile = m.Profile(cir=16, inv_cir=65536, eir=32, inv_eir=32768)
        outcome = m.evaluate(m.QueueState(), profile, m.TYPE_LINK, m.COLOR_GREEN, 100, 5)
        self.assertEqual((outcome.bucket, outcome.departure), ("excess", 50))
        tie = m.Profile(cir=16, inv_cir=65536, eir=16, inv_eir=65536)
        outcome = m.evaluate(m.QueueState(), tie, m.TYPE_LINK, m.COLOR_GREEN, 100, 5)
        self.assertEqual((outcome.bucket, outcome.departure), ("committed", 100))

    def test_rate_zero_clamps(self):
        outcome = m.evaluate(m.QueueState(), m.Profile(), m.TYPE_LINK, m.COLOR_GREEN, 64, 5)
        self.assertEqual((outcome.departure, outcome.grade, outcome.clamped), (28305, 2, True))
        self.assertEqual(outcome.state.committed, -1024)

    def test_charge_never_clamps(self):
        outcome = m.evaluate(m.QueueState(), m.Profile(), m.TYPE_CHARGE, m.COLOR_GREEN, 64, 5)
        self.assertFalse(outcome.clamped)
        self.assertFalse(outcome.state.linked)

    def test_charge_saturates(self):
        state = m.QueueState(committed=m.CREDIT_MIN + 100, aged=False, last=5)
        outcome = m.evaluate(state, m.Profile(), m.TYPE_CHARGE, m.COLOR_COMMITTED, 65535, 5)
        self.assertEqual(outcome.state.committed, m.CREDIT_MIN)

    def test_elapsed_wraps_and_caps(self):
        state = m.QueueState(last=65530, aged=False)
        self.assertEqual(m.elapsed(state, 4), 10)
        self.assertEqual(m.elapsed(m.QueueState(last=0, aged=False), 40000), 32768)
        self.assertEqual(m.elapsed(m.QueueState(), 3), 32768)

    def test_unshaped_keeps_state(self):
        state = m.QueueState(committed=-500, aged=False, last=7)
        outcome = m.evaluate(state, m.Profile(), m.TYPE_LINK, m.COLOR_UNSHAPED, 1500, 99)
        self.assertEqual((outcome.departure, outcome.grade), (0, 3))
        self.assertEqual((outcome.state.committed, outcome.state.last), (-500, 7))

    def test_duplicate_and_reserved_are_dropped(self):
        linked = m.QueueState(linked=True)
        profile = m.Profile(cir=16, inv_cir=65536)
        self.assertTrue(m.evaluate(linked, profile, m.TYPE_LINK, 0, 64, 5).dropped)
        self.assertFalse(m.evaluate(linked, profile, m.TYPE_CHARGE, 0, 64, 5).dropped)
        self.assertTrue(m.evaluate(m.QueueState(), profile, 2, 0, 64, 5).dropped)


class Wheel(unittest.TestCase):

    def test_lap_length_and_horizon(self):
        self.assertEqual((m.lap_length(256), m.horizon(256)), (239, 60945))
        self.assertEqual((m.lap_length(128), m.horizon(128)), (111, 28305))

    def test_far_departure_keeps_remainder(self):
        for slots in (128, 256):
            lap = m.lap_length(slots)
            for departure in (0, lap - 1, lap, lap + 1, 300, 3 * lap + 7, m.horizon(slots)):
                passes = m.pass_slots(1000, departure, slots)
                self.assertEqual(passes[-1], 1000 + departure)
                self.assertEqual(len(passes), departure // lap + 1)
                self.assertTrue(all(later - earlier == lap for earlier, later in zip(passes, passes[1:])))

    def test_tick_schedule(self):
        timebase = m.TimeBase(release_edge=10)
        self.assertEqual([timebase.tick(k) for k in range(4)], [11, 75, 139, 203])
        changed = m.TimeBase(release_edge=10)
        changed.write_period(after_slot=2, value=3)
        self.assertEqual([changed.tick(k) for k in range(5)], [11, 75, 139, 147, 155])
        self.assertEqual(timebase.now(accept_edge=73), 1)
        self.assertEqual(timebase.now(accept_edge=72), 0)

    def test_lapped_queue_is_released_on_its_own_pass(self):
        wheel = m.PortWheel(slots=256)
        wheel.grant(15)
        wheel.link(queue=1, now=0, departure=300, grade=0)
        wheel.link(queue=2, now=0, departure=61, grade=0)
        for _ in range(400):
            wheel.run_slot()
        self.assertEqual([(queue, slot) for queue, slot, _ in wheel.released], [(2, 61), (1, 300)])

    def test_lag_holds_the_wheel(self):
        wheel = m.PortWheel(slots=256)
        for queue in range(3):
            wheel.link(queue=queue, now=0, departure=2, grade=0)
        for _ in range(300):
            wheel.run_slot()
        self.assertEqual((wheel.current, wheel.drain, wheel.owed), (18, 2, 282))
        far = wheel.current + wheel.owed + m.lap_length(256) - 1
        wheel.link(queue=9, now=wheel.current + wheel.owed, departure=m.lap_length(256) - 1, grade=0)
        wheel.grant(15)
        for _ in range(600):
            wheel.run_slot()
        self.assertEqual([queue for queue, _, _ in wheel.released], [0, 1, 2, 9])
        self.assertEqual(wheel.released[-1][1], far)


class DueSlot(unittest.TestCase):

    def test_spec_example(self):
        # ticks every 10 cycles: a queue with D = 0 accepted 5 cycles before a tick is due in the next slot
        timebase = m.TimeBase(release_edge=0, period=10)
        accept = timebase.tick(7) - 5
        now = timebase.now(accept)
        self.assertEqual(m.due_slot(now, timebase.choice_slot(accept)), now + 1)
        early = timebase.tick(7) - 9
        self.assertEqual(m.due_slot(timebase.now(early), timebase.choice_slot(early)), timebase.now(early))

    def test_reached_link_joins_behind(self):
        wheel = m.PortWheel(slots=128)
        wheel.link(queue=1, now=0, departure=3, grade=0)
        wheel.link(queue=2, now=0, departure=3, grade=0)
        for _ in range(3):
            wheel.tick()
        wheel.link(queue=3, now=2, departure=0, grade=0)
        wheel.link(queue=4, now=3, departure=1, grade=0)
        wheel.grant(15)
        for _ in range(4):
            wheel.step()
        for _ in range(3):
            wheel.run_slot()
        self.assertEqual([(queue, slot) for queue, slot, _ in wheel.released], [(1, 3), (2, 3), (3, 3), (4, 4)])


class Credits(unittest.TestCase):

    def test_count_rule(self):
        self.assertEqual(m.credit_count(15, True, True), 15)
        self.assertEqual(m.credit_count(15, True, False), 15)
        self.assertEqual(m.credit_count(0, True, True), 0)
        self.assertEqual(m.credit_count(4, False, True), 3)


class PeriodWrite(unittest.TestCase):

    def test_write_across_one_tick(self):
        timebase = m.TimeBase(release_edge=0, period=64)
        spanned = timebase.ticks_between(timebase.tick(3) - 6, timebase.tick(3) + 9)
        self.assertEqual(spanned, [3])
        self.assertEqual(m.period_start_choices(spanned), [4, 5])
        self.assertEqual(m.period_start_choices(timebase.ticks_between(100, 110)), [])


class TablesAcrossReset(unittest.TestCase):

    def test_cut_write_is_whole(self):
        tables = m.Tables()
        tables.write("map", 5, 0x01020304)
        self.assertEqual(tables.write_cut_by_reset("map", 5, 0xAABBCCDD), {0x01020304, 0xAABBCCDD})


if __name__ == "__main__":
    unittest.main()
