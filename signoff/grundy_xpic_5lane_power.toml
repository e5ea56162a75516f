# Power feed points of the five-lane layout, from flow/feed_points.py on
# its routed block
