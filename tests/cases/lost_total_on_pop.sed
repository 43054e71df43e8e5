# Writes no queue slot for a total that arrives while ft_ready pops the
# queue, so that total is lost.
s/assign push_on_ready = total_ready & ~queue_empty;/assign push_on_ready = total_ready \& ~queue_empty \& ~pop_on_ready;/
