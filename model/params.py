ACC_WIDTH = 32  # chosen after synthesis; regenerate tests/cases when it changes


class Params:
    def __init__(self, acc_width=ACC_WIDTH):
        if not 24 <= acc_width <= 32:
            raise ValueError(f"ACC_WIDTH {acc_width} is outside 24 .. 32")
        self.acc_width = acc_width
        self.k_min = 4
        self.k_max = acc_width - 19
        self.mu_o_max = acc_width - 17
        self.mu_s_max = acc_width - 6

    def as_list(self):
        return [self.acc_width, self.k_min, self.k_max, self.mu_o_max, self.mu_s_max]
