# ------------------------------------------------------------------
# test_voq_reference.py    Self-test of the reference model
# ------------------------------------------------------------------

import random
import unittest

from voq_reference import (DESCRIPTORS, REFUSE_EMPTY, REFUSE_LIMIT,
                           REFUSE_QUEUE, Register, VoqReference,
                           secded_decode, secded_encode)


def descriptor(length, address):
    return (length << 18) | address


def run_workload(model, seed, count=2000):
    """Random enqueues and grants; return (sent, received) per queue."""
    rng = random.Random(seed)
    model.tx_empty(1)
    sent = {}
    received = {}
    queues = rng.sample(range(model.queues), 6)
    for _ in range(count):
        for _ in range(rng.randrange(3)):
            queue = rng.choice(queues)
            value = descriptor(rng.randrange(64, 1519), rng.randrange(1 << 18))
            if model.enqueue(queue, value)[0] == "accept":
                sent.setdefault(queue, []).append(value)
        output = model.step()
        if output is not None:
            received.setdefault(output["queue"], []).append(output["descriptor"])
            model.credit()
    while True:
        output = model.step()
        if output is None:
            break
        received.setdefault(output["queue"], []).append(output["descriptor"])
        model.credit()
    return sent, received


def check_order(model, sent, received):
    assert sent == received, "per-queue order or content differs"
    assert model.read(Register.FREE_COUNT) == DESCRIPTORS, "descriptor lost"


class LastInFirstOut(VoqReference):
    """A deliberately wrong model: serves the newest descriptor first."""

    def grant(self):
        queue = super().grant()
        if queue is not None and self.lists[queue]:
            self.lists[queue].append(self.in_flight[queue].pop())
            self.in_flight[queue].append(self.lists[queue].popleft())
        return queue


class TestQueues(unittest.TestCase):

    def test_order_and_free_list(self):
        model = VoqReference()
        check_order(model, *run_workload(model, seed=1))

    def test_order_check_fails_on_a_wrong_model(self):
        model = LastInFirstOut()
        with self.assertRaises(AssertionError):
            check_order(model, *run_workload(model, seed=1))

    def test_refusal_reasons(self):
        model = VoqReference(members=8)
        self.assertEqual(model.enqueue(8 * 8, 1), ("refuse", REFUSE_QUEUE))
        model.write(Register.LIMIT + 4 * 3, 2)
        self.assertEqual(model.enqueue(3, 1)[0], "accept")
        self.assertEqual(model.enqueue(3, 2)[0], "accept")
        self.assertEqual(model.enqueue(3, 3), ("refuse", REFUSE_LIMIT))
        self.assertEqual(model.read(Register.REFUSE_LIMIT_COUNT), 1)
        self.assertEqual(model.read(Register.REFUSE_QUEUE_COUNT), 1)

    def test_empty_free_list_with_a_queue_at_its_limit(self):
        model = VoqReference()
        model.write(Register.LIMIT, 4000)
        for value in range(4000):
            self.assertEqual(model.enqueue(0, value)[0], "accept")
        for value in range(96):
            self.assertEqual(model.enqueue(8, value)[0], "accept")
        self.assertEqual(model.enqueue(0, 1), ("refuse", REFUSE_LIMIT))
        self.assertEqual(model.enqueue(8, 1), ("refuse", REFUSE_EMPTY))
        self.assertEqual(model.read(Register.FREE_COUNT), 0)
        self.assertEqual(model.read(Register.REFUSE_EMPTY_COUNT), 1)


class TestScheduler(unittest.TestCase):

    def test_single_packet_queue_granted_once(self):
        model = VoqReference()
        model.tx_empty(1)
        model.enqueue(5, descriptor(64, 1))
        model.refill()
        self.assertEqual(model.grant(), 5)
        model.refill()
        self.assertIsNone(model.grant())

    def test_backlogged_queue_with_long_packets_never_stalls(self):
        model = VoqReference()
        model.tx_empty(1)
        model.write(Register.QUANTUM + 4 * 9, 100)
        for value in range(50):
            model.enqueue(9, descriptor(1500, value))
        outputs = 0
        for _ in range(50 * 16):
            if model.step() is not None:
                outputs += 1
                model.credit()
        self.assertEqual(outputs, 50)

    def test_class_weights(self):
        model = VoqReference()
        model.tx_empty(1)
        model.write(Register.CLASS_WEIGHT + 0, 3)
        model.write(Register.CLASS_WEIGHT + 4, 1)
        for value in range(40):
            model.enqueue(0, descriptor(64, value))
            model.enqueue(1, descriptor(64, value))
        served = []
        for _ in range(40):
            served.append(model.step()["queue"])
            model.credit()
        self.assertEqual(served.count(0), 30)
        self.assertEqual(served.count(1), 10)

    def test_member_round_robin(self):
        model = VoqReference()
        model.tx_empty(1)
        for member in (2, 7, 11):
            for value in range(4):
                model.enqueue(member * 8 + 4, descriptor(64, value))
        served = []
        for _ in range(6):
            served.append(model.step()["queue"] >> 3)
            model.credit()
        self.assertEqual(served, [2, 7, 11, 2, 7, 11])


class TestCredits(unittest.TestCase):

    def test_no_grant_before_tx_empty(self):
        model = VoqReference()
        model.enqueue(0, descriptor(64, 0))
        model.credit()
        self.assertIsNone(model.step())
        self.assertEqual(model.read(Register.CREDIT_ERROR_COUNT), 0)
        model.tx_empty(1)
        self.assertIsNotNone(model.step())

    def test_outstanding_never_above_limit(self):
        model = VoqReference()
        model.tx_empty(1)
        model.write(Register.CREDIT_LIMIT, 2)
        for value in range(5):
            model.enqueue(0, descriptor(64, value))
        self.assertIsNotNone(model.step())
        self.assertIsNotNone(model.step())
        self.assertIsNone(model.step())
        self.assertEqual(model.read(Register.OUTSTANDING), 2)
        model.credit()
        self.assertIsNotNone(model.step())

    def test_credit_with_nothing_outstanding(self):
        model = VoqReference()
        model.tx_empty(1)
        model.credit()
        self.assertEqual(model.read(Register.CREDIT_ERROR_COUNT), 1)
        self.assertEqual(model.read(Register.OUTSTANDING), 0)


class TestBackpressure(unittest.TestCase):

    def test_xoff_xon_and_timeout(self):
        model = VoqReference()
        model.tx_empty(1)
        model.write(Register.BP_TICK, 2)
        model.enqueue(3 * 8 + 1, descriptor(64, 0))
        model.backpressure(3 | (0x02 << 4) | (0x02 << 12))
        self.assertEqual(model.read(Register.XOFF + 4 * 3), 0x02)
        self.assertIsNone(model.step())
        model.cycles(15)
        self.assertEqual(model.read(Register.XOFF + 4 * 3), 0x02)
        model.cycles(1)
        self.assertEqual(model.read(Register.XOFF + 4 * 3), 0)
        self.assertIsNotNone(model.step())

    def test_xon_message_and_unselected_class(self):
        model = VoqReference()
        model.backpressure(4 | (0x03 << 4) | (0x03 << 12))
        model.backpressure(4 | (0x01 << 4))
        self.assertEqual(model.read(Register.XOFF + 4 * 4), 0x02)

    def test_member_out_of_range_ignored(self):
        model = VoqReference(members=8)
        model.backpressure(9 | (0xFF << 4) | (0xFF << 12))
        self.assertEqual(model.read(Register.XOFF + 4 * 9), 0)


class TestSecDed(unittest.TestCase):

    def test_every_single_error_corrected(self):
        word = secded_encode(0xDEADBEEF)
        for bit in range(39):
            self.assertEqual(secded_decode(word ^ (1 << bit)),
                             (0xDEADBEEF, True, False))

    def test_double_errors_detected(self):
        word = secded_encode(0x12345678)
        for a in range(39):
            for b in range(a + 1, 39):
                data, corrected, uncorrectable = secded_decode(
                    word ^ (1 << a) ^ (1 << b))
                self.assertFalse(corrected)
                self.assertTrue(uncorrectable)

    def test_injection_through_registers(self):
        model = VoqReference()
        model.tx_empty(1)
        model.write(Register.INJECT, 5 | (1 << 16))
        model.enqueue(0, descriptor(64, 7))
        model.write(Register.INJECT, 3 | (36 << 8) | (1 << 16) | (1 << 17))
        model.enqueue(0, descriptor(64, 8))
        first = model.step()
        model.credit()
        second = model.step()
        self.assertEqual(first["descriptor"], descriptor(64, 7))
        self.assertTrue(first["corrected"])
        self.assertTrue(second["uncorrectable"])
        self.assertEqual(model.read(Register.ECC_CORRECTED_COUNT), 1)
        self.assertEqual(model.read(Register.ECC_UNCORRECTABLE_COUNT), 1)
        self.assertEqual(model.read(Register.INJECT), 3 | (36 << 8))


class TestResetAndRegisters(unittest.TestCase):

    def test_core_reset(self):
        model = VoqReference()
        model.tx_empty(1)
        model.write(Register.QUANTUM, 100)
        model.enqueue(0, 1)
        model.fail_link()
        self.assertEqual(model.read(Register.STATUS) & 0x2, 0x2)
        model.reset_core()
        self.assertEqual(model.read(Register.QUANTUM), 27648)
        self.assertEqual(model.read(Register.PENDING), 0)
        self.assertEqual(model.read(Register.STATUS), 1)
        self.assertEqual(model.read(Register.FREE_COUNT), DESCRIPTORS)

    def test_reset_values_and_unmapped(self):
        model = VoqReference()
        self.assertEqual(model.read(Register.LIMIT + 4 * 127), 512)
        self.assertEqual(model.read(Register.CLASS_WEIGHT + 4 * 7), 1)
        self.assertEqual(model.read(Register.CREDIT_LIMIT), 16)
        self.assertEqual(model.read(Register.BP_TICK), 1024)
        self.assertEqual(model.read(0x700), 0)
        model.write(Register.PENDING, 9)
        self.assertEqual(model.read(Register.PENDING), 0)


if __name__ == "__main__":
    unittest.main()
