presetn with edge 1 at W+63 of a snapshot whose acknowledge is first seen at W+64 | snap_error set or irq high through presetn
presetn with edge 1 at W+65 of a snapshot whose acknowledge is first seen at W+64 | snap_error set or irq high through presetn
