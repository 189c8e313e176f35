"""Reference model of Coupar-TPG."""
