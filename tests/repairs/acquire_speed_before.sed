# The loop integrator as it was: it holds the last track's frequency through the head gap
/^      if (restart)$/{N;/\n        integrator <= '0;$/d}
